// Port soft reset under gathering, packetizer soft reset during BIST

  task automatic test_port_reset_ring();
    power_up();
  endtask
