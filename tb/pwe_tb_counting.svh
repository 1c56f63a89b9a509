// Receive counting and address writes

  task automatic test_rx_counting();
    power_up();
  endtask
