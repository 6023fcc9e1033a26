  // THE CAP_DELAY WAIT: FB_RST_N PULSES INSIDE IT AND ITS TOP VALUES
  localparam int WAIT_DELAY = 2500;
  localparam int WAIT_PULSE_AFTER = 1000;      // samples after N
  localparam int WINDOW_GAP_CYCLES = 400;

  // Swaps into a state with LEARN_EN rising shortly before N, so that the swap restarts the enable's wait.
  task automatic swap_into_wait(input int state, input string what, output int swap_id, output int sample,
                                output longint total_at_swap);
    message_swap(state, NOTICE_SAMPLES, SWAP_EXACT, what, swap_id, sample);
    total_at_swap = accepted_total + longint'((sample - sample_number) & 16'hFFFF);
    while (((sample - sample_number) & 16'hFFFF) > 50) @(posedge clk);
    set_learning(1'b1);
  endtask

  task automatic pulse_fb_reset(input real width_ns, input real offset_ns);
    @(posedge fb_clk);
    #(offset_ns);
    fb_rst_n = 1'b0;
    #(width_ns);
    fb_rst_n = 1'b1;
  endtask

  // Ends whatever capture the check left: fb_rst_n drops a running one, and with LEARN_EN clear no other
  // starts. Only the sweeps of a held capture could keep BUSY, which no check here reaches.
  task automatic end_capture(input string what);
    logic [31:0] status;
    pulse_fb_reset(30.0, 0.6);
    set_learning(1'b0);
    wait_clk(300);
    read_status(status);
    if (status[ST_BUSY]) fail($sformatf("%s: BUSY still set after LEARN_EN was cleared and fb_rst_n dropped the capture",
                                        what));
    clear_status(EVENT_FLAGS);
  endtask

  // Holds back sample first, then first + 1, and reads STATUS while the latest m_axis sample is first - 1
  // (BUSY must be clear) and while it is first (BUSY must be set).
  task automatic check_window_start(input int first, input string what);
    logic [31:0] status;
    int held;
    gap_length = WINDOW_GAP_CYCLES;
    for (int k = 0; k < 2; k++) begin
      held = (first + k) & 16'hFFFF;
      gap_at_number = held;
      while (gap_at_number >= 0) @(posedge clk);
      wait_clk(30);
      read_status(status);
      if (sample_number != held) fail($sformatf("%s: the gap before sample %0d ended before STATUS was read", what, held));
      if (k == 0 && status[ST_BUSY])
        defer_fail($sformatf("%s: BUSY set while sample N + CAP_DELAY - 1 (%0d) was the latest on m_axis, expected the window to start with sample %0d",
                             what, (first - 1) & 16'hFFFF, first & 16'hFFFF));
      if (k == 1 && !status[ST_BUSY])
        defer_fail($sformatf("%s: BUSY clear while sample N + CAP_DELAY (%0d) was the latest on m_axis, expected the window to start with it",
                             what, first & 16'hFFFF));
    end
  endtask

  // Reads STATUS every spacing_cycles until the given sample count, and returns at once when BUSY is set.
  task automatic watch_busy(input longint until_total, input int spacing_cycles, output logic [31:0] status);
    forever begin
      read_status(status);
      if (status[ST_BUSY] || accepted_total >= until_total) break;
      for (int k = 0; k < spacing_cycles && accepted_total < until_total; k++) @(posedge clk);
    end
  endtask

  task automatic check_fb_reset_in_wait();
    int swap_id;
    int sample;
    int mark;
    longint total_at_swap;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] count_before;
    int wrong;
    int first_wrong;
    watchdog_us = $realtime / 1000.0 + update_estimate_us() + 45.0;

    // known configuration, the learning image, feedback as at power-up
    feedback_delay_ns = 8.0;
    fb_clk_half_ns = FB_CLK_HALF_NS;
    restore_state(learn_state);
    configure_learning();
    anchor_delay = WAIT_DELAY;
    apb_write(REG_CAP_DELAY, WAIT_DELAY);
    clear_status(EVENT_FLAGS);

    // a 30 ns pulse 1,000 samples into the wait: the update is the learning case's, at N + CAP_DELAY
    mark = failure_mark();
    anchor_start(learn_state, "fb_rst_n in the wait, 30 ns", swap_id, sample);
    wait_number((sample + WAIT_PULSE_AFTER) & 16'hFFFF);
    pulse_fb_reset(30.0, 0.6);
    wait_swap(swap_id, 4.0);
    // LEARN_EN stays set well past N + CAP_DELAY, so that a window moved by the pulse is still taken.
    wait_number((sample + WAIT_DELAY + 200) & 16'hFFFF);
    set_learning(1'b0);
    wait_number((sample + WAIT_DELAY + 700) & 16'hFFFF);
    read_status(status);
    if (status[ST_DROPPED])
      defer_fail($sformatf("30 ns fb_rst_n pulse in the CAP_DELAY wait: STATUS 0x%08h, expected no DROPPED", status));
    finish_update(learn_state, update_estimate_us() + 15.0,
                  "update after a 30 ns fb_rst_n pulse in the CAP_DELAY wait (window expected at N + CAP_DELAY)");

    // solver output in the scratch words
    wrong = 0;
    first_wrong = -1;
    for (int k = 0; k < slot_count; k++) begin
      apb_read(REG_COEF + 12'(4 * (32 * (k / 8) + 24 + k % 8)), data);
      if (data !== file_cnew[k]) begin
        if (first_wrong < 0) first_wrong = k;
        wrong++;
      end
    end
    if (wrong != 0)
      defer_fail($sformatf("30 ns fb_rst_n pulse in the CAP_DELAY wait: %0d of 24 scratch words differ from learn_cnew.hex, the first %0d, expected the window at N + CAP_DELAY",
                           wrong, first_wrong));
    wait_swap(swap_id + 1, 10.0);
    case_result("fb_rst_n_30ns_in_wait", mark);

    // a 0.4 ns pulse: the window still starts with sample N + CAP_DELAY
    mark = failure_mark();
    swap_into_wait(learn_state, "fb_rst_n in the wait, 0.4 ns", swap_id, sample, total_at_swap);
    wait_number((sample + WAIT_PULSE_AFTER) & 16'hFFFF);
    pulse_fb_reset(0.4, 0.8);
    check_window_start((sample + WAIT_DELAY) & 16'hFFFF, "0.4 ns fb_rst_n pulse in the CAP_DELAY wait");
    read_status(status);
    if (status[ST_DROPPED])
      defer_fail($sformatf("0.4 ns fb_rst_n pulse in the CAP_DELAY wait: STATUS 0x%08h, expected no DROPPED", status));
    end_capture("0.4 ns fb_rst_n pulse in the CAP_DELAY wait");
    case_result("fb_rst_n_0p4ns_in_wait", mark);

    // fb_rst_n low across sample N + CAP_DELAY: the capture is dropped and nothing is blended
    mark = failure_mark();
    apb_read(REG_UPDATE_COUNT, count_before);
    swap_into_wait(learn_state, "fb_rst_n across the window start", swap_id, sample, total_at_swap);
    wait_number((sample + WAIT_DELAY - 150) & 16'hFFFF);
    @(posedge fb_clk);
    #0.9;
    fb_rst_n = 1'b0;
    wait_number((sample + WAIT_DELAY + 150) & 16'hFFFF);
    @(posedge fb_clk);
    #1.1;
    fb_rst_n = 1'b1;
    // polled up to 200 samples after the release
    forever begin
      read_status(status);
      if (status[ST_DROPPED] || ((sample_number - sample - WAIT_DELAY - 350) & 16'hFFFF) < 16'h8000) break;
    end
    if (!status[ST_DROPPED] || status[ST_UPDATE_DONE])
      defer_fail($sformatf("fb_rst_n low across sample N + CAP_DELAY: STATUS 0x%08h, expected DROPPED", status));
    end_capture("fb_rst_n low across sample N + CAP_DELAY");
    apb_expect_deferred(REG_UPDATE_COUNT, 32'hFFFF_FFFF, count_before,
                        "UPDATE_COUNT after fb_rst_n low across sample N + CAP_DELAY, expected no update");
    case_result("fb_rst_n_across_window_start", mark);

    apb_write(REG_CAP_DELAY, 32'd64);
    anchor_delay = 64;
    wait_number((sample_number + 200) & 16'hFFFF);
  endtask

  // CAP_DELAY NEAR 2^16
  task automatic cap_delay_top_case(input int delay, input bit to_window);
    int swap_id;
    int sample;
    int mark;
    longint total_at_swap;
    logic [31:0] status;
    string what;
    what = $sformatf("%04h", delay);
    what = {"CAP_DELAY 0x", what.toupper()};
    mark = failure_mark();
    apb_write(REG_CAP_DELAY, delay);
    clear_status(EVENT_FLAGS);
    swap_into_wait(HELD_STATE, $sformatf("swap at %s", what), swap_id, sample, total_at_swap);

    // nothing of the capture before N + CAP_DELAY
    watch_busy(total_at_swap + 300, 0, status);
    if (!status[ST_BUSY] && to_window) watch_busy(total_at_swap + delay - 600, 2000, status);
    if (status[ST_BUSY]) begin
      defer_fail($sformatf("%s: BUSY set in a STATUS read that ended %0d samples after N = %0d, expected the window at N + CAP_DELAY (sample %0d)",
                           what, accepted_total - total_at_swap, sample, (sample + delay) & 16'hFFFF));
    end else if (to_window) begin
      while (accepted_total < total_at_swap + delay - 100) @(posedge clk);
      check_window_start((sample + delay) & 16'hFFFF, what);
    end
    wait_swap(swap_id, 1.0);
    end_capture(what);
    case_result($sformatf("cap_delay_%04h", delay), mark);
  endtask

  task automatic check_cap_delay_top();
    watchdog_us = $realtime / 1000.0 + 90.0;
    cap_delay_top_case(16'hFFFF, 1'b1);
    cap_delay_top_case(16'hFFFD, 1'b0);
    apb_write(REG_CAP_DELAY, anchor_delay);
    wait_number((sample_number + 200) & 16'hFFFF);
  endtask
