  // THE CAP_DELAY WAIT: FB_RST_N PULSES INSIDE IT AND ITS TOP VALUES
  task automatic check_fb_reset_in_wait();
  endtask

  task automatic check_cap_delay_top();
  endtask
