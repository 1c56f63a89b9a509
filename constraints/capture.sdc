# Scan capture mode

# core clock at the tester's rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold test_mode high: the root and MII gates are open and both MII domains
# run on clk. scan_en stays free, so its switch between shift and capture is
# timed at every scan enable and at every bank gate, which it opens. With
# scan_en low the bank gates follow their own enables.
set_case_analysis 1 [get_ports test_mode]
