# Functional interfaces, shared by the func and bist modes and by layout

# PHY clocks
create_clock -name mii_tx_clk -period 40.0 [get_ports mii_tx_clk]
create_clock -name mii_rx_clk -period 40.0 [get_ports mii_rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {mii_tx_clk mii_rx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {mii_tx_clk mii_rx_clk}]

# Bound every crossing between clk and the PHY clocks to one clk period. The
# transmit and receive FIFOs pass Gray pointers through two-flop synchronizers,
# so a pointer bit must settle within one period of the faster clock; hold does
# not apply across asynchronous clocks.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mii_tx_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks mii_tx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mii_tx_clk]
set_false_path -hold -from [get_clocks mii_tx_clk] -to [get_clocks clk]

# Same bound for the receive side.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mii_rx_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks mii_rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mii_rx_clk]
set_false_path -hold -from [get_clocks mii_rx_clk] -to [get_clocks clk]

# board drivers, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# line ports, SPI, reset and BIST start
set asynchronous_inputs [get_ports {line_rx_clk[*] line_rx_sync[*] line_rx_data[*] spi_sclk spi_cs_n spi_mosi rst_n bist_start}]
set clocked_outputs [get_ports {line_tx_clk[*] line_tx_sync[*] line_tx_data[*] spi_miso bist_done bist_fail}]

# These inputs have no relation to any clock and enter through two-flop
# synchronizers (rst_n through the reset synchronizers). They count from the
# clk edge only so that the timer sees their paths. Their bound stands in
# asynchronous.sdc.
set_input_delay 0.0 -clock clk $asynchronous_inputs

# Valid within 12 ns of clk at its pin. No receiver times these outputs
# against clk: the far end takes line data and sync on line_tx_clk, the SPI
# host on its own clock edge, and the BIST flags are levels. The minimum
# delay of 0.0 only asks that an output not change before clk at its pin.
set_output_delay -max -3.305 -clock clk $clocked_outputs
set_output_delay -min 0.0 -clock clk $clocked_outputs
set_load 10.0 $clocked_outputs

# MII receive
set mii_inputs [get_ports {mii_rxd[*] mii_rx_dv mii_rx_er}]
set_input_delay -max 20.0 -clock mii_rx_clk $mii_inputs
set_input_delay -min 0.0 -clock mii_rx_clk $mii_inputs

# MII transmit
set mii_outputs [get_ports {mii_txd[*] mii_tx_en}]
set_output_delay -max 16.0 -clock mii_tx_clk $mii_outputs
set_output_delay -min 0.0 -clock mii_tx_clk $mii_outputs
set_load 10.0 $mii_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
