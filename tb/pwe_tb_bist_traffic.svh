// BIST started under traffic

  task automatic test_bist_traffic();
    power_up();
  endtask
