// Arrival-mark clear sweeps

  task automatic test_context_sweep();
    power_up();
  endtask
