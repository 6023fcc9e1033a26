  // UPDATE_CYCLES AFTER AN ABORT AND A DROP
  // Update A0 is aborted by a swap to the same state, so an update has ended with no capture waiting behind
  // it. Capture A1 of that swap is dropped by the next swap, 256 samples into its reference window, and
  // capture C of that swap runs to its refresh. UPDATE_CYCLES must count from C's first reference sample:
  // from A1's, it would be about 2,400 cycles longer.
  localparam int AGES_DELAY = 2000;
  localparam int AGES_DROP_AFTER = 256;        // samples into A1's reference window

  task automatic test_update_ages();
    int swap_id;
    int first_sample;
    int drop_sample;
    int refresh_id;
    int mark;
    real anchor_ns;
    real drop_ns;
    longint capture_cycle;
    logic [31:0] status;
    logic [31:0] data;
    watchdog_us = 130.0;
    bring_up();
    configure_learning();
    anchor_delay = AGES_DELAY;
    apb_write(REG_CAP_DELAY, anchor_delay);
    write_coefficients(learn_state);
    start_stream();
    wait_number(100);
    mark = failure_mark();

    // update A0, aborted once its capture has ended
    anchor_learning("ages first anchor", swap_id, anchor_ns);
    clear_status(EVENT_FLAGS);
    while ($realtime < anchor_ns + 8000.0) @(posedge clk);
    anchor_start(learn_state, "ages abort swap", swap_id, first_sample);
    wait_swap(swap_id, 4.0);

    // A1 is dropped by the swap that anchors C, with LEARN_EN set throughout
    drop_sample = (first_sample + AGES_DELAY + AGES_DROP_AFTER) & 16'hFFFF;
    wait_number((drop_sample - NOTICE_SAMPLES) & 16'hFFFF);
    anchor_start(learn_state, "ages drop swap", swap_id, drop_sample);
    output_watch_number = (drop_sample + anchor_delay) & 16'hFFFF;
    anchor_finish(swap_id, drop_sample, drop_ns);
    read_status(status);
    if (!status[ST_ABORTED] || !status[ST_DROPPED] || status[ST_UPDATE_DONE] || status[ST_FB_TIMEOUT])
      fail($sformatf("abort of A0 and drop of A1: STATUS 0x%08h, expected ABORTED and DROPPED", status));
    if (!status[ST_BUSY]) fail($sformatf("capture C not running after N + CAP_DELAY (STATUS 0x%08h)", status));
    clear_status(EVENT_FLAGS);
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT after the abort and the drop");

    // update C and its refresh
    capture_cycle = output_watch_cycle;
    refresh_id = resolved_count + expect_kind.size();
    finish_update(learn_state, update_estimate_us() + 15.0, "update C");
    wait_swap(refresh_id, 10.0);
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd1, "UPDATE_COUNT after update C");
    apb_read(REG_UPDATE_CYCLES, data);
    note($sformatf("update C: UPDATE_CYCLES %0d, %0d cycles from sample N + CAP_DELAY on m_axis to the refresh sample",
                   data, accept_cycle[resolved_sample[refresh_id]] + 12 - capture_cycle));
    if (capture_cycle < 0 || longint'(data) < accept_cycle[resolved_sample[refresh_id]] - capture_cycle - 20 ||
        longint'(data) > accept_cycle[resolved_sample[refresh_id]] - capture_cycle + 20)
      fail($sformatf("UPDATE_CYCLES %0d of update C does not run from C's capture at N + CAP_DELAY", data));
    case_result("update_cycles_after_abort_and_drop", mark);
    wait_number((sample_number + 300) & 16'hFFFF);
  endtask
