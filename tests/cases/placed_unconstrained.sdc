# An output left without a delay, so that its path ends unconstrained

unset_output_delay -clock clk [get_ports spi_miso]
