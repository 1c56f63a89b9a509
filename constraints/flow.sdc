# Layout constraints

# core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold test_mode low, so that layout times the MII domains on their own clocks
# and the clock gates on their enables, as in the func and bist modes.
set_case_analysis 0 [get_ports test_mode]

# Give test_mode an input delay too. Synthesis infers no register-bank clock
# gate while an input that reaches the gates' test enables is untimed.
set_input_delay 0.0 -clock clk [get_ports test_mode]

# Leave scan_en free and time it from the clock edge, so that its buffer tree
# is built and sized for scan. Shift holds it by case analysis and capture
# times it as a tester input; its hold into the MII domains, which capture
# puts on clk, is repaired after routing.
set_input_delay 0.0 -clock clk [get_ports scan_en]
