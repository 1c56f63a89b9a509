# Functional mode

# core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold both test pins low: the clock gates then follow their enables, the MII
# domains run on their own clocks and the scan flops load functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
