# Scan shift mode

# core clock at the tester's rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold test_mode and scan_en high: every clock gate is open, both MII domains
# run on clk and every flop on a chain loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
