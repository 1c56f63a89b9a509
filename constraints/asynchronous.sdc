# Asynchronous inputs

# Bound each asynchronous input to one clk period up to its first synchronizer
# stage, so that every bit of a port lands in the same cycle or the next. Hold
# has no meaning for them. Layout and sign-off read this file, and synthesis
# does not: an exception from a port keeps synthesis from turning any register
# enable into a clock gate, and without it these short paths are only timed
# tighter, as one-cycle paths from the clk edge.
set asynchronous_inputs [get_ports {line_rx_clk[*] line_rx_sync[*] line_rx_data[*] spi_sclk spi_cs_n spi_mosi rst_n bist_start}]
set_max_delay 8.695 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
