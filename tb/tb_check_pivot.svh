  // PIVOT_FLOOR: WIDTH, READ-BACK AND THE TONE GUARD'S FLOOR
  localparam int          FLOOR_TONE_STATE = 3;
  localparam int          FLOOR_TONE_AMPLITUDE = 8485;     // |x| about 12,000
  localparam int          FLOOR_FEEDBACK_AMPLITUDE = 5997;
  localparam logic [31:0] FLOOR_HIGH_BITS = 32'h0000_002A; // field 10 and bit 5

  task automatic check_pivot_floor();
    int swap_id;
    int refresh_id;
    int sample;
    int mark;
    logic [31:0] status;
    watchdog_us = $realtime / 1000.0 + update_estimate_us() + 25.0;

    // read-back of the 5-bit field
    mark = failure_mark();
    apb_write(REG_PIVOT_FLOOR, 32'hFFFF_FFFF);
    apb_expect_deferred(REG_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0000_001F,
                        "PIVOT_FLOOR written 0xFFFFFFFF, expected [4:0] alone to read back");
    case_result("pivot_floor_width", mark);

    // unity tables and a quieter tone
    mark = failure_mark();
    configure_learning();
    apb_write(REG_PIVOT_FLOOR, FLOOR_HIGH_BITS);
    for (int slot = 0; slot < slot_count; slot++) begin
      coef_i[FLOOR_TONE_STATE][slot] = 0;
      coef_q[FLOOR_TONE_STATE][slot] = 0;
    end
    coef_i[FLOOR_TONE_STATE][0] = 4096;
    write_coefficients(FLOOR_TONE_STATE);
    source_kind = SOURCE_TONE;
    tone_amplitude = FLOOR_TONE_AMPLITUDE;
    feedback_tone_amplitude = FLOOR_FEEDBACK_AMPLITUDE;
    feedback_kind = FEEDBACK_TONE;
    clear_status(EVENT_FLAGS);

    // the swap starts the capture
    message_swap(FLOOR_TONE_STATE, NOTICE_SAMPLES, SWAP_EXACT, "pivot floor tone swap", swap_id, sample);
    while (((sample - sample_number) & 16'hFFFF) > 50) @(posedge clk);
    set_learning(1'b1);
    wait_swap(swap_id, 4.0);
    wait_status(32'h1 << ST_BUSY, 5.0, status, "capture of the tone");
    set_learning(1'b0);

    // the rank-1 fit is dropped whatever the bits above the field
    wait_update_end(update_estimate_us() + 10.0, "update on a tone at PIVOT_FLOOR 0x2A", status);
    if (!status[ST_PIVOT] || status[ST_UPDATE_DONE] || status[ST_WEAK]) begin
      defer_fail($sformatf("tone of magnitude 12,000 at PIVOT_FLOOR 0x2A: STATUS 0x%08h, expected PIVOT alone as at PIVOT_FLOOR 0x0A, the bits above [4:0] being unused",
                           status));
      // The blended set goes live by a refresh swap, which the output check must expect.
      if (status[ST_UPDATE_DONE]) begin
        refresh_id = add_swap(SWAP_NOW, 0, -1, "refresh after the tone update");
        fetch_coefficients(FLOOR_TONE_STATE);
        supply_swap_tables(build_table_set(FLOOR_TONE_STATE));
        wait_swap(refresh_id, 10.0);
      end
    end else begin
      apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT after PIVOT at PIVOT_FLOOR 0x2A");
      check_coefficients(FLOOR_TONE_STATE, "unity state after PIVOT at PIVOT_FLOOR 0x2A");
    end
    case_result("pivot_floor_high_bits", mark);

    feedback_kind = FEEDBACK_PA;
    apb_write(REG_PIVOT_FLOOR, case_pivot_floor);
    clear_status(EVENT_FLAGS);
    wait_number((sample_number + 500) & 16'hFFFF);
  endtask
