  // APB ACCESSES AROUND SHORT PRESETN AND RST_N PULSES
  task automatic check_presetn_pulse();
  endtask

  task automatic check_rst_n_pulse_access();
  endtask
