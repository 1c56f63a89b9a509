# Tester interfaces, shared by the shift and capture modes

# The PHY clocks stand on their pins, but the clock muxes put both MII domains
# on clk, so they reach no register here.
create_clock -name mii_tx_clk -period 40.0 [get_ports mii_tx_clk]
create_clock -name mii_rx_clk -period 40.0 [get_ports mii_rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {mii_tx_clk mii_rx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {mii_tx_clk mii_rx_clk}]

# board drivers, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# tester inputs, scan enable and scan inputs among them
set tester_inputs [get_ports {scan_en line_rx_clk[*] line_rx_sync[*] line_rx_data[*] mii_rxd[*] mii_rx_dv mii_rx_er spi_sclk spi_cs_n spi_mosi rst_n bist_start}]
set_input_delay -max 10.0 -clock clk $tester_inputs
set_input_delay -min 0.0 -clock clk $tester_inputs

# tester outputs, scan outputs among them
set tester_outputs [all_outputs]
set_output_delay -max 10.0 -clock clk $tester_outputs
set_output_delay -min 0.0 -clock clk $tester_outputs
set_load 10.0 $tester_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
