# Memory BIST mode

# core clock, at speed
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold both test pins low: BIST runs on the functional clocks, with the gates
# that hold memory wrappers opened by the BIST engine itself.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
