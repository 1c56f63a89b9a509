# A constraint on a port that the chip does not have

set_input_delay 1.0 -clock clk [get_ports line_rx_frame]
