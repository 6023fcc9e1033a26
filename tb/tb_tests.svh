  // TEST SELECTION
  // Each run has its own process, so that no single compiled function holds every test.
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  task automatic run_selected_test();
    string known [12] = '{"workload", "actuator", "overrun", "notice", "refresh_notice", "abort", "guard_zero",
                          "guard_tone", "reset_core", "reset_side", "blend_message", "bubbles"};
    bit found;
    found = 1'b0;
    foreach (known[k]) if (known[k] == test_name) found = 1'b1;
    if (!found) fail($sformatf("unknown test %s", test_name));
    test_go = 1'b1;
    wait (test_done);
  endtask

  initial begin wait (test_go); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "actuator") begin test_actuator(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "overrun") begin test_overrun(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "notice") begin test_notice(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "refresh_notice") begin test_refresh_notice(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "abort") begin test_abort(); check_cap_delay_top(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "guard_zero") begin test_guard_zero(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "guard_tone") begin test_guard_tone(); check_pivot_floor(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "reset_core") begin test_reset_core(); check_rst_n_pulse_access(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "reset_side") begin test_reset_side(); check_fb_reset_in_wait(); check_presetn_pulse(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "blend_message") begin test_blend_message(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "bubbles") begin test_bubbles(); test_done = 1'b1; end end

  // COMMON STEPS
  localparam int NOTICE_SAMPLES = 1966;   // 2 us at 983.04 Msps
  localparam logic [31:0] EVENT_FLAGS = 32'h3FF;
  localparam logic [31:0] STATUS_BITS = 32'h0371_03FF;

  int  lanes = 0;
  real blend_lead_ns = 70.0;
  logic [11:0] unmapped_addresses [6] = '{12'h044, 12'h048, 12'h0FC, 12'h100, 12'h200, 12'h3FC};

  task automatic bring_up();
    logic [31:0] data;
    load_case();
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    apb_read(REG_CONFIG, data);
    lanes = int'(data[3:0]);
    if (lanes < 3 || lanes > 6 || data[31:4] != 0) fail($sformatf("CONFIG reads 0x%08h", data));
  endtask

  // CTRL as reset, with LEARN_EN
  function automatic logic [31:0] ctrl_value(input bit learn_enable);
    logic [31:0] value;
    value = '0;
    value[0] = learn_enable;
    value[6:4] = case_step[2:0];
    value[11:8] = case_load_shift[3:0];
    return value;
  endfunction

  task automatic set_learning(input bit learn_enable);
    apb_write(REG_CTRL, ctrl_value(learn_enable));
  endtask

  // The learning cases' register values, which are also the reset values.
  task automatic configure_learning();
    anchor_delay = learn_k0 - learn_sample;
    apb_write(REG_CAP_DELAY, learn_k0 - learn_sample);
    apb_write(REG_DIAG_THRESH, case_diag_thresh);
    apb_write(REG_PIVOT_FLOOR, case_pivot_floor);
    apb_write(REG_LOAD_MIN, case_load_min);
    apb_write(REG_CTRL, ctrl_value(1'b0));
  endtask

  task automatic load_states(input int first, input int count);
    for (int state = first; state < first + count; state++) write_coefficients(state);
  endtask

  // Sends a message for sample N and expects its swap.
  task automatic message_at(input int state, input int sample, input swap_kind_t kind, input string name,
                            output int swap_id);
    swap_id = add_swap(kind, sample, build_table_set(state), name);
    rffe_send(state, sample);
  endtask

  task automatic message_swap(input int state, input int samples_ahead, input swap_kind_t kind, input string name,
                              output int swap_id, output int sample);
    sample = sample_ahead(samples_ahead);
    message_at(state, sample, kind, name, swap_id);
  endtask

  task automatic wait_swap(input int swap_id, input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (resolved_count <= swap_id) begin
      if ($realtime > limit) begin
        fail($sformatf("swap %0d not seen on m_axis within %0.1f us", swap_id, timeout_us));
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_number(input int number);
    while (((sample_number - number) & 16'hFFFF) > 16'h7FFF) @(posedge clk);
  endtask

  task automatic expect_flags(input logic [31:0] must_set, input logic [31:0] must_clear, input string what,
                              output logic [31:0] status);
    read_status(status);
    if ((status & must_set) != must_set || (status & must_clear) != 0)
      fail($sformatf("%s: STATUS 0x%08h, expected set 0x%08h and clear 0x%08h", what, status, must_set, must_clear));
  endtask

  task automatic expect_state(input int state, input string what);
    logic [31:0] status;
    read_status(status);
    if (int'(status[22:20]) != state) fail($sformatf("%s: CURRENT_STATE %0d, expected %0d", what, status[22:20], state));
    if (!status[ST_TABLES_VALID]) fail($sformatf("%s: TABLES_VALID clear", what));
    if (status[ST_SWAP_PENDING]) fail($sformatf("%s: SWAP_PENDING set", what));
  endtask

  // Samples offered in a span of time at the average rate.
  function automatic int samples_in_us(input real microseconds);
    return int'(microseconds * 1000.0 / clk_period_ns * real'(RATE_STEP) / real'(RATE_PERIOD));
  endfunction

  // Update time at the configured lane count, from the cycle budget.
  function automatic real update_estimate_us();
    int sweeps;
    sweeps = 128 * ((32 + lanes - 1) / lanes) + 512 * 300 / lanes + 512 * ((24 + lanes - 1) / lanes);
    return real'(sweeps + 924 + 12000 / lanes + 1100) * clk_period_ns / 1000.0;
  endfunction

  // LEARNING HELPERS
  real irq_rise_ns = -1.0;
  always @(posedge irq) irq_rise_ns = $realtime;

  longint watch_number_cycle = -1;
  int     watch_number = -1;
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && sample_number == watch_number) watch_number_cycle = clk_cycle;
  end

  // Swaps into the learning state so that the reference window is the learning case's: the stream is lined up
  // with the case's N, learning is enabled across the swap, and disabled once the capture runs.
  int anchor_delay = 64;                  // CAP_DELAY of the anchored updates

  task automatic anchor_start(input int state, input string what, output int swap_id, output int sample);
    sample = sample_ahead(NOTICE_SAMPLES);
    rebase_number = sample;
    rebase_index = learn_k0 - anchor_delay;
    watch_number = sample;
    watch_number_cycle = -1;
    message_at(state, sample, SWAP_EXACT, what, swap_id);
    // The write reaches the register file about 15 to 25 ns after it starts, so the enable's CAP_DELAY wait
    // is still running at N and the swap restarts it.
    while (((sample - sample_number) & 16'hFFFF) > 50) @(posedge clk);
    set_learning(1'b1);
  endtask

  task automatic anchor_finish(input int swap_id, input int sample, output real anchor_ns);
    wait_swap(swap_id, 4.0);
    anchor_ns = $realtime - real'(clk_cycle - watch_number_cycle) * clk_period_ns;
    wait_number((sample + anchor_delay + 40) & 16'hFFFF);
    set_learning(1'b0);
  endtask

  task automatic anchor_learning(input string what, output int swap_id, output real anchor_ns);
    int sample;
    anchor_start(learn_state, what, swap_id, sample);
    anchor_finish(swap_id, sample, anchor_ns);
  endtask

  // A state whose coefficients are the learning state's image, so that the learning case holds for it too.
  task automatic copy_learning_image(input int state);
    for (int slot = 0; slot < slot_count; slot++) begin
      coef_i[state][slot] = int'(sample_i(file_coef_ram[learn_state * 32 + slot]));
      coef_q[state][slot] = int'(sample_q(file_coef_ram[learn_state * 32 + slot]));
    end
    write_coefficients(state);
  endtask

  task automatic wait_update_end(input real timeout_us, input string what, output logic [31:0] status);
    wait_status((32'h1 << ST_UPDATE_DONE) | (32'h1 << ST_WEAK) | (32'h1 << ST_PIVOT) | (32'h1 << ST_ABORTED) |
                (32'h1 << ST_DROPPED) | (32'h1 << ST_FB_TIMEOUT), timeout_us, status, what);
  endtask

  // After UPDATE_DONE: reads the blended set, checks it, and expects the refresh swap when asked.
  task automatic accept_update(input int state, input bit expect_refresh, input string what);
    int swap_id;
    logic [31:0] info;
    if (expect_refresh) swap_id = add_swap(SWAP_NOW, 0, -1, $sformatf("refresh after %s", what));
    apb_read(REG_LEARN_INFO, info);
    note($sformatf("%s: LEARN_INFO lag %0d, shift %0d, state %0d", what, info[4:0], info[12:8], info[18:16]));
    expect_learning_case(state);
    fetch_coefficients(state);
    check_learned(state, what);
    if (expect_refresh) supply_swap_tables(build_table_set(state));
    if (int'(info[12:8]) != learn_shift || int'(info[18:16]) != state || info[31:19] != 0 || info[15:13] != 0 ||
        info[7:5] != 0)
      defer_fail($sformatf("%s: LEARN_INFO 0x%08h, expected shift %0d and state %0d", what, info, learn_shift, state));
  endtask

  task automatic finish_update(input int state, input real timeout_us, input string what);
    logic [31:0] status;
    wait_update_end(timeout_us, what, status);
    if (!status[ST_UPDATE_DONE] || (status & ((32'h1 << ST_WEAK) | (32'h1 << ST_PIVOT) | (32'h1 << ST_ABORTED))) != 0)
      fail($sformatf("%s ended with STATUS 0x%08h instead of UPDATE_DONE", what, status));
    accept_update(state, 1'b1, what);
    clear_status(32'h1 << ST_UPDATE_DONE);
  endtask

  // The Gram phase has an exact length. The sweeps that LANE_CYCLES spans set its floor, and it may add
  // little more than the normal-equation writes. The update adds its capture at least.
  task automatic check_cycle_registers();
    logic [31:0] gram;
    logic [31:0] lane;
    logic [31:0] update;
    int gram_expected;
    int sweep_floor;
    apb_read(REG_GRAM_CYCLES, gram);
    $display("FIGURE gram_cycles %0d", gram);
    apb_read(REG_LANE_CYCLES, lane);
    $display("FIGURE lane_cycles %0d", lane);
    apb_read(REG_UPDATE_CYCLES, update);
    $display("FIGURE update_cycles %0d", update);
    gram_expected = ((24 + lanes - 1) / lanes + (276 + lanes - 1) / lanes) * 512;
    sweep_floor = gram_expected + 128 * ((32 + lanes - 1) / lanes) + 512 * ((24 + lanes - 1) / lanes);
    if (int'(gram) != gram_expected)
      defer_fail($sformatf("GRAM_CYCLES %0d, expected %0d at %0d lanes", gram, gram_expected, lanes));
    if (int'(lane) < sweep_floor || int'(lane) > sweep_floor + 1000)
      defer_fail($sformatf("LANE_CYCLES %0d outside %0d to %0d", lane, sweep_floor, sweep_floor + 1000));
    if (int'(update) < int'(lane) + 512 ||
        real'(update) * clk_period_ns > (update_estimate_us() + 15.0) * 1000.0)
      defer_fail($sformatf("UPDATE_CYCLES %0d against LANE_CYCLES %0d and %0.1f us allowed", update, lane,
                           update_estimate_us() + 15.0));
  endtask

  // WORKLOAD
  // The learning case as the model runs it, then swaps through three more states.
  task automatic test_workload();
    int swap_id;
    int sample;
    logic [31:0] status;
    logic [31:0] data;
    watchdog_us = 110.0;
    bring_up();
    configure_learning();
    $display("FIGURE lanes %0d", lanes);
    for (int k = 0; k < scenario_messages; k++) write_coefficients(scenario_state[k]);
    set_learning(1'b1);
    expect_case_outputs(scenario_sample[1]);
    start_stream();
    measure_rate = 1'b1;

    // no capture before the first swap, although LEARN_EN is set
    wait_number(200);
    read_status(status);
    if (status[ST_BUSY] || status[ST_TABLES_VALID])
      defer_fail($sformatf("LEARN_EN set before the first swap: STATUS 0x%08h shows a capture or valid tables", status));

    // first swap anchors the capture at k0
    wait_number(scenario_input[0]);
    message_at(scenario_state[0], scenario_sample[0], SWAP_EXACT, "workload first swap", swap_id);
    wait_swap(swap_id, 4.0);
    wait_number(learn_k0 + 40);
    set_learning(1'b0);
    read_status(status);
    if (!status[ST_BUILD_DONE] || !status[ST_BUSY] || status[ST_LATE] || status[ST_OVERRUN] || status[ST_ABORTED] ||
        status[ST_DROPPED])
      defer_fail($sformatf("during the first capture: STATUS 0x%08h, expected BUILD_DONE and BUSY alone", status));
    expect_state(scenario_state[0], "after the first swap");
    apb_read(REG_BUILD_CYCLES, data);
    $display("FIGURE build_cycles %0d", data);
    clear_status(EVENT_FLAGS);

    finish_update(learn_state, update_estimate_us() + 15.0, "workload update");
    for (int k = 1; k < scenario_messages; k++) check_coefficients(scenario_state[k], "a state the update must not touch");
    wait_swap(swap_id + 1, 10.0);
    check_cycle_registers();
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd1, "UPDATE_COUNT after the update");
    expect_flags(32'h1 << ST_BUILD_DONE, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN) | (32'h1 << ST_BUSY),
                 "after the refresh swap", status);

    // state swaps, ending on the learned set
    for (int k = 1; k < scenario_messages; k++) begin
      message_swap(scenario_state[k], NOTICE_SAMPLES, SWAP_EXACT, $sformatf("workload swap to %0d", scenario_state[k]),
                   swap_id, sample);
      wait_swap(swap_id, 4.0);
      expect_state(scenario_state[k], "after a workload swap");
    end
    message_swap(learn_state, NOTICE_SAMPLES, SWAP_EXACT, "workload swap to the learned set", swap_id, sample);
    wait_swap(swap_id, 4.0);
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN), "end of workload", status);
    wait_number((sample + 300) & 16'hFFFF);
    measure_rate = 1'b0;
    $display("FIGURE msps %0.2f", real'(output_window_count - 1) * 1000.0 / (output_last_ns - output_first_ns));
  endtask

  // TEST MODE RESETS
  // With test_mode high every reset comes straight from its pin. Test mode is left only after the
  // synchronizers have released as well (three pclk edges cover all of them), so that the reset does not
  // come back for two edges.
  task automatic core_reset_in_test_mode();
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    #0.05;
    if (s_axis_tready !== 1'b1) fail("s_axis_tready did not follow rst_n up in test mode");
    repeat (3) @(posedge pclk);
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // irq is high on entry: presetn must clear it at the first pclk edge, then it comes back.
  task automatic presetn_in_test_mode();
    @(negedge pclk);
    test_mode = 1'b1;
    presetn = 1'b0;
    @(posedge pclk);
    #0.1;
    if (irq !== 1'b0 || pready !== 1'b0 || pslverr !== 1'b0)
      fail($sformatf("presetn in test mode: irq %b, pready %b, pslverr %b after the first pclk edge", irq, pready,
                     pslverr));
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    test_mode = 1'b0;
    #3.0;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1) fail("irq did not return after presetn in test mode");
  endtask

  // ACTUATOR SCENARIO AND REGISTERS
  task automatic test_actuator();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int swap_id;
    int sample;
    watchdog_us = 40.0;
    core_reset_in_test_mode();
    bring_up();

    // reset values, unused bits 0
    apb_expect_deferred(REG_CTRL, 32'hFFFF_FFFF, ctrl_value(1'b0), "CTRL reset value");
    apb_expect_deferred(REG_STATUS, STATUS_BITS | 32'hFC8E_FC00, 32'h0000_0100, "STATUS reset value");
    apb_expect_deferred(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN reset value");
    apb_expect_deferred(REG_CAP_DELAY, 32'hFFFF_FFFF, 32'd64, "CAP_DELAY reset value");
    apb_expect_deferred(REG_FB_DELAY, 32'hFFFF_FFFF, 32'd0, "FB_DELAY reset value");
    apb_expect_deferred(REG_FB_TIMEOUT, 32'hFFFF_FFFF, 32'd4096, "FB_TIMEOUT reset value");
    apb_expect_deferred(REG_DIAG_THRESH, 32'hFFFF_FFFF, case_diag_thresh, "DIAG_THRESH reset value");
    apb_expect_deferred(REG_PIVOT_FLOOR, 32'hFFFF_FFFF, case_pivot_floor, "PIVOT_FLOOR reset value");
    apb_expect_deferred(REG_LOAD_MIN, 32'hFFFF_FFFF, case_load_min, "LOAD_MIN reset value");
    apb_expect_deferred(REG_LEARN_INFO, 32'hFFFF_FFFF, 32'd0, "LEARN_INFO reset value");
    apb_expect_deferred(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT reset value");
    apb_expect_deferred(REG_BUILD_CYCLES, 32'hFFFF_FFFF, 32'd0, "BUILD_CYCLES reset value");
    apb_expect_deferred(REG_GRAM_CYCLES, 32'hFFFF_FFFF, 32'd0, "GRAM_CYCLES reset value");
    apb_expect_deferred(REG_LANE_CYCLES, 32'hFFFF_FFFF, 32'd0, "LANE_CYCLES reset value");
    apb_expect_deferred(REG_UPDATE_CYCLES, 32'hFFFF_FFFF, 32'd0, "UPDATE_CYCLES reset value");

    // every field
    apb_write(REG_CAP_DELAY, 32'hFFFF_FFFF);
    apb_expect(REG_CAP_DELAY, 32'hFFFF_FFFF, 32'h0000_FFFF, "CAP_DELAY all ones");
    apb_write(REG_FB_DELAY, 32'hFFFF_FFFF);
    apb_expect(REG_FB_DELAY, 32'hFFFF_FFFF, 32'h0000_03FF, "FB_DELAY all ones");
    apb_write(REG_FB_TIMEOUT, 32'h1234_5678);
    apb_expect(REG_FB_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_5678, "FB_TIMEOUT pattern");
    apb_write(REG_DIAG_THRESH, 32'hA5C3_0F96);
    apb_expect(REG_DIAG_THRESH, 32'hFFFF_FFFF, 32'hA5C3_0F96, "DIAG_THRESH pattern");
    apb_write(REG_PIVOT_FLOOR, 32'hFFFF_FFFF);
    apb_expect(REG_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0000_001F, "PIVOT_FLOOR all ones");
    apb_write(REG_LOAD_MIN, 32'h0055_AA33);
    apb_expect(REG_LOAD_MIN, 32'hFFFF_FFFF, 32'h0055_AA33, "LOAD_MIN pattern");
    apb_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0000_03FF, "IRQ_EN all ones");
    apb_write(REG_IRQ_EN, 32'h0);
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0F70, "CTRL all ones but LEARN_EN");

    // byte strobes
    apb_write(REG_DIAG_THRESH, 32'h0000_0000);
    apb_write_raw(REG_DIAG_THRESH, 32'h1122_3344, 4'b0101, error);
    if (error) fail("strobed write of DIAG_THRESH returned PSLVERR");
    apb_expect(REG_DIAG_THRESH, 32'hFFFF_FFFF, 32'h0022_0044, "DIAG_THRESH after strobes 0101");
    apb_write_raw(REG_DIAG_THRESH, 32'h5566_7788, 4'b1000, error);
    apb_expect(REG_DIAG_THRESH, 32'hFFFF_FFFF, 32'h5522_0044, "DIAG_THRESH after strobes 1000");
    apb_write_raw(REG_CAP_DELAY, 32'h0000_0000, 4'b0010, error);
    apb_expect(REG_CAP_DELAY, 32'hFFFF_FFFF, 32'h0000_00FF, "CAP_DELAY after strobes 0010");
    apb_write_raw(REG_CTRL, 32'h0000_0000, 4'b0001, error);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0F00, "CTRL after strobes 0001");

    // read-only registers and bits ignore writes
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_write(REG_CONFIG, 32'h0);
    apb_expect(REG_CONFIG, 32'hFFFF_FFFF, 32'(lanes), "CONFIG after a write");
    apb_write(REG_UPDATE_COUNT, 32'hFFFF_FFFF);
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT after a write");
    apb_write(REG_LEARN_INFO, 32'hFFFF_FFFF);
    apb_expect(REG_LEARN_INFO, 32'hFFFF_FFFF, 32'd0, "LEARN_INFO after a write");
    apb_write(REG_BUILD_CYCLES, 32'hFFFF_FFFF);
    apb_expect(REG_BUILD_CYCLES, 32'hFFFF_FFFF, 32'd0, "BUILD_CYCLES after a write");
    apb_write(REG_STATUS, 32'h0000_00FF);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0100, "STATUS after clearing bits 7:0");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing ones");

    // unmapped addresses: PSLVERR, read data 0, no effect
    foreach (unmapped_addresses[k]) begin
      apb_read_raw(unmapped_addresses[k], data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped 0x%03h: PSLVERR %0b, data 0x%08h", unmapped_addresses[k], error, data));
      apb_write_raw(unmapped_addresses[k], 32'hFFFF_FFFF, 4'hF, error);
      if (!error) fail($sformatf("write of unmapped 0x%03h completed without PSLVERR", unmapped_addresses[k]));
    end
    apb_expect(REG_DIAG_THRESH, 32'hFFFF_FFFF, 32'h5522_0044, "DIAG_THRESH after unmapped writes");
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0F00, "CTRL after unmapped writes");

    // coefficient RAM: words of every state and tap, then byte strobes
    for (int word = 3; word < 256; word += 11)
      apb_write(REG_COEF + 12'(word * 4), {8'(word), 8'(~word), 8'(word * 3), 8'(word ^ 8'h5A)});
    for (int word = 3; word < 256; word += 11)
      apb_expect(REG_COEF + 12'(word * 4), 32'hFFFF_FFFF, {8'(word), 8'(~word), 8'(word * 3), 8'(word ^ 8'h5A)},
                 $sformatf("coefficient word %0d", word));
    apb_write(REG_COEF + 12'h3FC, 32'h0);
    apb_write_raw(REG_COEF + 12'h3FC, 32'hDEAD_BEEF, 4'b0110, error);
    if (error) fail("strobed coefficient write returned PSLVERR");
    apb_expect(REG_COEF + 12'h3FC, 32'hFFFF_FFFF, 32'h00AD_BE00, "coefficient word 255 after strobes 0110");
    apb_write(REG_CAP_DELAY, 32'd64);
    configure_learning();

    // the model's actuator scenario, output for output
    for (int k = 0; k < scenario_messages; k++) write_coefficients(scenario_state[k]);
    expect_case_outputs(scenario_length);
    start_stream();
    for (int k = 0; k < scenario_messages; k++) begin
      wait_number(scenario_input[k]);
      message_at(scenario_state[k], scenario_sample[k], SWAP_EXACT, $sformatf("scenario message %0d", k), swap_id);
      if (k == 0) begin
        wait_status(32'h1 << ST_BUILD_DONE, 3.0, status, "first scenario build");
        if (!status[ST_SWAP_PENDING]) fail("SWAP_PENDING clear while the first swap waits");
        // interrupt: BUILD_DONE raises irq only when enabled, and W1C clears it
        repeat (6) @(posedge pclk);
        if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
        apb_write(REG_IRQ_EN, 32'h1 << ST_BUILD_DONE);
        repeat (6) @(posedge pclk);
        if (irq !== 1'b1) fail("irq low with BUILD_DONE set and enabled");
        apb_write(REG_IRQ_EN, 32'h1 << ST_LATE);
        repeat (6) @(posedge pclk);
        if (irq !== 1'b0) fail("irq high with only LATE enabled");
        apb_write(REG_IRQ_EN, (32'h1 << ST_BUILD_DONE) | (32'h1 << ST_LATE));
        repeat (6) @(posedge pclk);
        if (irq !== 1'b1) fail("irq low with BUILD_DONE set and enabled again");
        presetn_in_test_mode();
        clear_status(32'h1 << ST_BUILD_DONE);
        read_status(status);
        if (status[ST_BUILD_DONE]) fail("BUILD_DONE not cleared by writing one");
        repeat (6) @(posedge pclk);
        if (irq !== 1'b0) fail($sformatf("irq still high after BUILD_DONE was cleared (STATUS 0x%08h)", status));
        apb_write(REG_IRQ_EN, 32'h0);
      end
      wait_swap(swap_id, 4.0);
      expect_state(scenario_state[k], $sformatf("after scenario swap %0d", k));
    end
    wait_number(scenario_length);
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN) | (32'h1 << ST_BUSY), "end of the scenario", status);
    if (case_position < scenario_length)
      fail($sformatf("only %0d of %0d scenario outputs compared", case_position, scenario_length));
  endtask

  // MESSAGE QUEUE
  task automatic rffe_burst(input int states [4], input int samples [4]);
    @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      rffe_valid <= 1'b1;
      rffe_state <= 3'(states[k]);
      rffe_sample <= 16'(samples[k]);
      @(posedge clk);
    end
    rffe_valid <= 1'b0;
    note("RFFE messages in four consecutive cycles");
  endtask

  task automatic test_overrun();
    int swap_first;
    int swap_second;
    int swap_last;
    int sample;
    int first_sample;
    int states [4];
    int samples [4];
    int mark;
    logic [31:0] status;
    watchdog_us = 45.0;
    bring_up();
    load_states(1, 7);

    // three outstanding messages, N at T, T + 1,000 and T + 2,000, each sent 2,125 cycles ahead at full rate
    stream_full_rate = 1'b1;
    start_stream();
    wait_number(100);
    mark = failure_mark();
    first_sample = sample_ahead(2125);
    message_at(1, first_sample, SWAP_EXACT, "queue first", swap_first);
    wait_number((first_sample - 1125) & 16'hFFFF);
    message_at(2, (first_sample + 1000) & 16'hFFFF, SWAP_EXACT, "queue second", swap_second);
    wait_number((first_sample - 125) & 16'hFFFF);
    message_at(3, (first_sample + 2000) & 16'hFFFF, SWAP_EXACT, "queue third", swap_last);
    read_status(status);
    if (status[ST_OVERRUN] || int'(status[22:20]) != 3)
      fail($sformatf("third outstanding message: STATUS 0x%08h, expected no OVERRUN and CURRENT_STATE 3", status));
    wait_swap(swap_last, 4.0);
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN), "after three outstanding messages", status);
    expect_state(3, "after three outstanding messages");
    if (resolved_late[swap_first] || resolved_late[swap_second] || resolved_late[swap_last])
      fail("a swap of the three outstanding messages missed its sample N");
    case_result("three_messages", mark);
    stream_full_rate = 1'b0;
    clear_status(EVENT_FLAGS);
    wait_number((first_sample + 2300) & 16'hFFFF);

    // S1 builds, S2 and S3 wait, S4 replaces S3, about 500 cycles apart with 2 us of notice each. S2 and S4
    // build only after the swap before them, so they may come late.
    mark = failure_mark();
    message_swap(1, NOTICE_SAMPLES, SWAP_EXACT, "overrun S1", swap_first, sample);
    wait_clk(529);
    message_swap(2, NOTICE_SAMPLES, SWAP_EXACT_OR_NOW, "overrun S2", swap_second, sample);
    wait_clk(480);
    rffe_send(3, sample_ahead(NOTICE_SAMPLES));
    read_status(status);
    if (status[ST_OVERRUN]) fail("OVERRUN set by a message that only waits");
    wait_clk(470);
    message_swap(4, NOTICE_SAMPLES, SWAP_EXACT_OR_NOW, "overrun S4", swap_last, sample);
    read_status(status);
    if (!status[ST_OVERRUN]) fail($sformatf("OVERRUN not set by the fourth message (STATUS 0x%08h)", status));
    if (int'(status[22:20]) != 4) fail($sformatf("CURRENT_STATE %0d after the fourth message", status[22:20]));
    wait_swap(swap_first, 4.0);
    wait_swap(swap_last, 8.0);
    read_status(status);
    if (status[ST_LATE] != (resolved_late[swap_second] || resolved_late[swap_last]))
      fail($sformatf("LATE is %0b but the S2 and S4 swaps were %0s", status[ST_LATE],
                     (resolved_late[swap_second] || resolved_late[swap_last]) ? "late" : "on time"));
    expect_state(4, "after the S4 swap");
    clear_status(EVENT_FLAGS);
    case_result("fourth_message_overrun", mark);
    wait_number((sample + 1500) & 16'hFFFF);

    // four messages in consecutive cycles: the first builds, the second waits, the fourth replaces the third
    mark = failure_mark();
    states = '{4, 5, 6, 7};
    samples[0] = sample_ahead(NOTICE_SAMPLES);
    samples[1] = (samples[0] + 1300) & 16'hFFFF;
    samples[2] = (samples[0] + 2000) & 16'hFFFF;
    samples[3] = (samples[0] + 2600) & 16'hFFFF;
    swap_first = add_swap(SWAP_EXACT, samples[0], build_table_set(4), "burst S4");
    swap_second = add_swap(SWAP_EXACT, samples[1], build_table_set(5), "burst S5");
    swap_last = add_swap(SWAP_EXACT, samples[3], build_table_set(7), "burst S7");
    rffe_burst(states, samples);
    read_status(status);
    if (!status[ST_OVERRUN] || int'(status[22:20]) != 7)
      fail($sformatf("after four messages in consecutive cycles STATUS 0x%08h", status));
    wait_swap(swap_last, 8.0);
    expect_state(7, "after the burst");
    expect_flags(0, 32'h1 << ST_LATE, "after the burst", status);
    case_result("four_message_burst", mark);
    wait_number((samples[3] + 300) & 16'hFFFF);
  endtask

  // NOTICE AND SPACING
  task automatic test_notice();
    int swap_id;
    int swap_next;
    int sample;
    int first_sample;
    logic [31:0] status;
    watchdog_us = 40.0;
    bring_up();
    load_states(1, 4);
    start_stream();
    wait_number(100);

    // first swap
    message_swap(1, NOTICE_SAMPLES, SWAP_EXACT, "first swap", swap_id, sample);
    wait_swap(swap_id, 4.0);
    expect_flags(32'h1 << ST_BUILD_DONE, 32'h1 << ST_LATE, "after the first swap", status);
    clear_status(EVENT_FLAGS);

    // gap before N: sample N-1 passes the address stage before the build ends, so N reads both banks and
    // the swap takes effect at N + 1
    message_swap(2, 40, SWAP_EXACT_OR_NOW, "gap before N", swap_id, sample);
    gap_at_number = sample;
    gap_length = 1500;
    wait_swap(swap_id, 6.0);
    read_status(status);
    if (resolved_sample[swap_id] != ((sample + 1) & 16'hFFFF) || !status[ST_LATE])
      fail($sformatf("swap after a gap before N = %0d taken at sample %0d with LATE %0b, expected N + 1 and LATE",
                     sample, resolved_sample[swap_id], status[ST_LATE]));
    expect_state(2, "after the gap");
    clear_status(EVENT_FLAGS);
    wait_number((sample + 300) & 16'hFFFF);

    // second message while the first swap pends, N - N' = 1,206: both on time
    message_swap(3, NOTICE_SAMPLES, SWAP_EXACT, "spacing first", swap_id, first_sample);
    wait_clk(300);
    message_at(4, (first_sample + 1206) & 16'hFFFF, SWAP_EXACT, "spacing second", swap_next);
    wait_swap(swap_next, 8.0);
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN), "messages at the stated spacing", status);
    expect_state(4, "after the spaced messages");
    wait_number((first_sample + 1500) & 16'hFFFF);

    // below the spacing: the second swap is late and flagged
    message_swap(1, NOTICE_SAMPLES, SWAP_EXACT, "close first", swap_id, first_sample);
    wait_clk(300);
    message_at(2, (first_sample + 300) & 16'hFFFF, SWAP_EXACT_OR_NOW, "close second", swap_next);
    wait_swap(swap_next, 8.0);
    read_status(status);
    if (!resolved_late[swap_next]) fail("second message below the spacing swapped at its N");
    if (!status[ST_LATE]) fail($sformatf("LATE clear after a swap below the spacing (STATUS 0x%08h)", status));
    expect_state(2, "after the close messages");
    wait_number((first_sample + 2000) & 16'hFFFF);
    clear_status(EVENT_FLAGS);

    // A build that ends just after N-1 passed the address stage: late, and the swap takes effect at the
    // second accepted sample after the build, first at full rate, then with a bubble between every two samples.
    late_build(3, 1'b0, "just_in_time_build");
    late_build(4, 1'b1, "late_build_bubble");
  endtask

  // N is placed a few samples before the build's end, from BUILD_CYCLES of the previous build. The first
  // sample to reach the address stage after the last table write reads both banks, and the next one swaps.
  task automatic late_build(input int state, input bit bubbles, input string name);
    logic [31:0] data;
    logic [31:0] status;
    int build_cycles;
    int samples_ahead;
    int swap_id;
    int sample;
    int reader;
    shortint offset;
    longint last_write;
    int mark;
    mark = failure_mark();
    apb_read(REG_BUILD_CYCLES, data);
    build_cycles = int'(data);
    stream_full_rate = !bubbles;
    stream_half_rate = bubbles;
    wait_clk(40);
    samples_ahead = bubbles ? build_cycles / 2 - 4 : build_cycles - 8;
    message_swap(state, samples_ahead, SWAP_EXACT_OR_NOW, name, swap_id, sample);
    wait_swap(swap_id, 4.0);
    read_status(status);
    apb_read(REG_BUILD_CYCLES, data);
    last_write = rffe_cycle + longint'(data);
    reader = sample;
    while (accept_cycle[reader] + 4 <= last_write) reader = (reader + 1) & 16'hFFFF;
    note($sformatf("%s: N = %0d, build of %0d cycles, first sample after it %0d, swap at %0d", name, sample, data,
                   reader, resolved_sample[swap_id]));
    if (!status[ST_LATE] || !resolved_late[swap_id])
      fail($sformatf("%s: swap at sample %0d for N = %0d with LATE %0b, expected a late swap", name,
                     resolved_sample[swap_id], sample, status[ST_LATE]));
    offset = shortint'(16'(resolved_sample[swap_id] - reader - 1));
    if (offset < -1 || offset > 1)
      fail($sformatf("%s: swap at sample %0d, expected the sample after %0d, the first to read both banks", name,
                     resolved_sample[swap_id], reader));
    if (bubbles && accept_cycle[resolved_sample[swap_id]] - accept_cycle[(resolved_sample[swap_id] - 1) & 16'hFFFF] < 2)
      fail($sformatf("%s: no bubble before the swapped sample", name));
    expect_state(state, name);
    wait_number((sample + 200) & 16'hFFFF);
    stream_full_rate = 1'b0;
    stream_half_rate = 1'b0;
    clear_status(EVENT_FLAGS);
    case_result(name, mark);
  endtask

  // CAPTURE BEFORE A PENDING SWAP
  // The PA is in state 2 and a message for state 5 arrives between the anchoring swap and the capture, with
  // N about 61,000 samples ahead. The update measures state 2, blends into it while the swap to 5 pends, and
  // its refresh is skipped, so the idle banks keep state 5's tables for N.
  task automatic test_refresh_notice();
    int swap_id;
    int swap_message;
    int sample;
    int anchor_sample;
    int mark;
    real anchor_ns;
    logic [31:0] status;
    watchdog_us = 80.0;
    bring_up();
    configure_learning();
    write_coefficients(learn_state);
    write_coefficients(5);
    start_stream();
    wait_number(100);
    mark = failure_mark();
    anchor_start(learn_state, "refresh_notice anchor", swap_id, anchor_sample);
    wait_swap(swap_id, 4.0);
    message_swap(5, 61200, SWAP_EXACT, "refresh_notice swap to 5", swap_message, sample);
    if (((sample_number - anchor_sample) & 16'hFFFF) >= anchor_delay)
      fail("the message for state 5 came after the capture had started");
    wait_number((anchor_sample + anchor_delay + 40) & 16'hFFFF);
    set_learning(1'b0);
    clear_status(EVENT_FLAGS);

    wait_update_end(update_estimate_us() + 6.0, "refresh_notice update", status);
    if (!status[ST_UPDATE_DONE] || status[ST_ABORTED] || status[ST_DROPPED])
      fail($sformatf("update ended with STATUS 0x%08h instead of UPDATE_DONE", status));
    if (!status[ST_SWAP_PENDING] || !status[ST_BUILD_DONE] || status[ST_LATE])
      fail($sformatf("the swap to 5 was not pending on time when the blend ended (STATUS 0x%08h)", status));
    if (int'(status[22:20]) != 5) fail($sformatf("CURRENT_STATE %0d while the swap to 5 pends", status[22:20]));
    accept_update(learn_state, 1'b0, "refresh_notice update");
    check_coefficients(5, "state 5 after an update captured while its swap pended");
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd1, "UPDATE_COUNT after the update");
    // A wider build ends the update well before N, so the wait starts from N.
    wait_number(sample);
    wait_swap(swap_message, 10.0);
    expect_state(5, "after the swap to state 5");
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN) | (32'h1 << ST_ABORTED), "after the swap to state 5",
                 status);
    case_result("capture_before_pending_swap", mark);
    wait_number((sample + 300) & 16'hFFFF);
  endtask

  // STATE CHANGES AROUND THE ABORT POINT
  // CAP_DELAY is 1,000 samples. A swap 8 us into the first update aborts it and anchors update A. The PA
  // moves to B (state 6, the learning image) once A's sweeps have ended, so A finishes into state 2 while
  // B's capture fills the RAMs, and A's end must not start another capture over B's windows.
  localparam int HELD_STATE = 6;

  task automatic test_abort();
    int swap_id;
    int swap_held;
    int sample;
    int held_sample;
    int refresh_id;
    int sweep_floor;
    int mark;
    real anchor_ns;
    real second_ns;
    real sweeps_end_ns;
    longint capture_cycle;
    logic [31:0] status;
    logic [31:0] data;
    watchdog_us = 165.0;
    bring_up();
    configure_learning();
    anchor_delay = 1000;
    apb_write(REG_CAP_DELAY, anchor_delay);
    write_coefficients(learn_state);
    copy_learning_image(HELD_STATE);
    start_stream();
    wait_number(100);
    anchor_learning("abort first anchor", swap_id, anchor_ns);
    clear_status(EVENT_FLAGS);

    // a swap to the same state 8 us into the update aborts it and anchors update A
    while ($realtime < anchor_ns + 8000.0) @(posedge clk);
    anchor_learning("abort second anchor", swap_id, second_ns);
    wait_status(32'h1 << ST_ABORTED, 2.0, status, "abort by the state change");
    if (status[ST_UPDATE_DONE]) fail("UPDATE_DONE for the aborted update");
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT after the abort");
    check_coefficients(learn_state, "learning state after the abort");
    clear_status(EVENT_FLAGS);

    mark = failure_mark();

    // B's swap about 600 cycles after A's sweeps end, estimated from the window and the sweep cycle budget
    sweep_floor = ((24 + lanes - 1) / lanes + (276 + lanes - 1) / lanes) * 512 + 128 * ((32 + lanes - 1) / lanes) +
                  512 * ((24 + lanes - 1) / lanes);
    sweeps_end_ns = second_ns + (real'(anchor_delay + 548) * real'(RATE_PERIOD) / real'(RATE_STEP) + 60.0 +
                                 real'(sweep_floor + 150)) * clk_period_ns;
    while ($realtime < sweeps_end_ns + (600.0 - 2125.0) * clk_period_ns) @(posedge clk);
    held_sample = sample_ahead(NOTICE_SAMPLES);
    rebase_number = held_sample;
    rebase_index = learn_k0 - anchor_delay;
    message_at(HELD_STATE, held_sample, SWAP_EXACT, "abort swap to B", swap_held);
    output_watch_number = (held_sample + anchor_delay) & 16'hFFFF;
    while (((held_sample - sample_number) & 16'hFFFF) > 50) @(posedge clk);
    set_learning(1'b1);
    wait_swap(swap_held, 4.0);
    apb_read(REG_LEARN_INFO, data);
    read_status(status);
    if (int'(data[18:16]) != learn_state || data[4:0] == 5'd0 || status[ST_ABORTED] || status[ST_UPDATE_DONE])
      fail($sformatf("swap to B: LEARN_INFO 0x%08h, STATUS 0x%08h, expected A past its sweeps and still running",
                     data, status));
    wait_number((held_sample + anchor_delay + 1200) & 16'hFFFF);
    read_status(status);
    if (status[ST_UPDATE_DONE] || !status[ST_BUSY])
      fail($sformatf("A ended before B's capture was taken (STATUS 0x%08h)", status));

    // A blends into state 2 alone, and its refresh is skipped because the current state is B
    wait_update_end(10.0, "update A", status);
    if (!status[ST_UPDATE_DONE] || (status & ((32'h1 << ST_ABORTED) | (32'h1 << ST_DROPPED) | (32'h1 << ST_WEAK) |
                                              (32'h1 << ST_PIVOT))) != 0)
      fail($sformatf("update A ended with STATUS 0x%08h instead of UPDATE_DONE", status));
    accept_update(learn_state, 1'b0, "update A");
    check_coefficients(HELD_STATE, "state B after A's blend");
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd1, "UPDATE_COUNT after update A");
    clear_status(EVENT_FLAGS);

    // update B, from the capture that began at N + CAP_DELAY
    capture_cycle = output_watch_cycle;
    refresh_id = resolved_count + expect_kind.size();
    finish_update(HELD_STATE, update_estimate_us() + 15.0, "update B");
    set_learning(1'b0);
    wait_swap(refresh_id, 10.0);
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd2, "UPDATE_COUNT after update B");
    read_status(status);
    if (status[ST_DROPPED] || status[ST_ABORTED])
      fail($sformatf("a capture was dropped or aborted around update B (STATUS 0x%08h)", status));
    apb_read(REG_UPDATE_CYCLES, data);
    note($sformatf("update B: UPDATE_CYCLES %0d, %0d cycles from sample N + CAP_DELAY on m_axis to the refresh sample",
                   data, accept_cycle[resolved_sample[refresh_id]] + 12 - capture_cycle));
    if (capture_cycle < 0 || longint'(data) < accept_cycle[resolved_sample[refresh_id]] - capture_cycle - 20 ||
        longint'(data) > accept_cycle[resolved_sample[refresh_id]] - capture_cycle + 20)
      fail($sformatf("UPDATE_CYCLES %0d of update B does not run from the capture at N + CAP_DELAY", data));
    case_result("update_end_while_held", mark);
    wait_number((sample_number + 300) & 16'hFFFF);
  endtask

  // GUARDS
  task automatic test_guard_zero();
    int swap_id;
    int sample;
    logic [31:0] status;
    watchdog_us = 150.0;
    bring_up();
    configure_learning();
    write_coefficients(learn_state);
    start_stream();
    wait_number(100);
    message_swap(learn_state, NOTICE_SAMPLES, SWAP_EXACT, "guard_zero swap", swap_id, sample);
    wait_swap(swap_id, 4.0);
    clear_status(EVENT_FLAGS);

    // the enable starts a capture; with no feedback it times out and learning starts again after the drop
    feedback_kind = FEEDBACK_OFF;
    set_learning(1'b1);
    wait_status(32'h1 << ST_FB_TIMEOUT, 8.0, status, "feedback time-out");
    feedback_kind = FEEDBACK_ZERO;
    if (status[ST_UPDATE_DONE] || status[ST_DROPPED])
      fail($sformatf("feedback time-out: STATUS 0x%08h, expected FB_TIMEOUT without DROPPED", status));
    clear_status(EVENT_FLAGS);
    #1000.0;
    set_learning(1'b0);
    read_status(status);
    if (!status[ST_BUSY]) fail($sformatf("no capture after the time-out (STATUS 0x%08h)", status));

    // zero feedback: WEAK, and nothing is written
    wait_update_end(update_estimate_us() + 10.0, "update on zero feedback", status);
    if (!status[ST_WEAK] || status[ST_UPDATE_DONE] || status[ST_PIVOT])
      fail($sformatf("update on zero feedback ended with STATUS 0x%08h, expected WEAK alone", status));
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT after WEAK");
    check_coefficients(learn_state, "learning state after WEAK");
    feedback_kind = FEEDBACK_PA;
    wait_number((sample_number + 3000) & 16'hFFFF);
    pivot_floor_case();
  endtask

  // The learning case at the floor case's PIVOT_FLOOR: one pivot lies above its own floor and below the
  // next diagonal's, so a solver that compares it with the wrong floor drops the update with PIVOT.
  task automatic pivot_floor_case();
    int swap_id;
    int mark;
    real anchor_ns;
    logic [31:0] status;
    mark = failure_mark();
    read_floor_case("tests/cases/floor_case.txt");
    apb_write(REG_PIVOT_FLOOR, floor_shift);
    clear_status(EVENT_FLAGS);
    anchor_learning("pivot floor anchor", swap_id, anchor_ns);
    wait_update_end(update_estimate_us() + 15.0, "pivot floor update", status);
    if (status[ST_PIVOT] || !status[ST_UPDATE_DONE])
      fail($sformatf("update at PIVOT_FLOOR %0d ended with STATUS 0x%08h, but pivot %0d clears its own floor",
                     floor_shift, status, floor_pivot));
    accept_update(learn_state, 1'b1, "pivot floor update");
    clear_status(32'h1 << ST_UPDATE_DONE);
    wait_swap(swap_id + 1, 10.0);
    apb_write(REG_PIVOT_FLOOR, case_pivot_floor);
    case_result("pivot_floor_between", mark);
    wait_number((sample_number + 200) & 16'hFFFF);
  endtask

  // A full-scale quarter-rate tone through unity tables, with feedback well below it: the reference energy sets
  // the capture shift to 1, and the rank-1 Gram matrix drops the update with PIVOT. At 32,767 per component
  // E is 4,292,870,656, only 2,096,640 below 2^32, so an energy sum that runs high shows as shift 2.
  task automatic test_guard_tone();
    int swap_id;
    int sample;
    int unity_state;
    logic [31:0] status;
    logic [31:0] info;
    watchdog_us = 65.0;
    unity_state = 3;
    source_kind = SOURCE_TONE;
    tone_amplitude = 32767;
    bring_up();
    configure_learning();
    for (int slot = 0; slot < slot_count; slot++) begin
      coef_i[unity_state][slot] = 0;
      coef_q[unity_state][slot] = 0;
    end
    coef_i[unity_state][0] = 4096;
    write_coefficients(unity_state);
    start_stream();
    wait_number(100);
    message_swap(unity_state, NOTICE_SAMPLES, SWAP_EXACT, "guard_tone swap", swap_id, sample);
    wait_swap(swap_id, 4.0);
    clear_status(EVENT_FLAGS);
    feedback_kind = FEEDBACK_TONE;
    set_learning(1'b1);
    wait_status(32'h1 << ST_BUSY, 5.0, status, "capture start");
    set_learning(1'b0);
    wait_update_end(update_estimate_us() + 10.0, "update on a tone", status);
    if (!status[ST_PIVOT] || status[ST_UPDATE_DONE] || status[ST_WEAK])
      fail($sformatf("update on a tone ended with STATUS 0x%08h, expected PIVOT alone", status));
    apb_read(REG_LEARN_INFO, info);
    note($sformatf("tone: LEARN_INFO lag %0d, shift %0d, state %0d", info[4:0], info[12:8], info[18:16]));
    if (info[12:8] != 5'd1 || int'(info[18:16]) != unity_state)
      fail($sformatf("tone: LEARN_INFO 0x%08h, expected the capture shift 1 of the reference energy", info));
    apb_expect(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd0, "UPDATE_COUNT after PIVOT");
    check_coefficients(unity_state, "unity state after PIVOT");
    feedback_kind = FEEDBACK_PA;
    wait_number((sample_number + 2000) & 16'hFFFF);
  endtask

  // BUBBLES
  // Full rate, then irregular bubbles, with exact swaps and gaps just before N-1 and N.
  task automatic test_bubbles();
    string parity_name [2] = '{"even", "odd"};
    int swap_id;
    int sample;
    logic [31:0] status;
    watchdog_us = 30.0;
    bring_up();
    load_states(1, 4);
    stream_full_rate = 1'b1;
    start_stream();
    wait_number(100);
    message_swap(1, 1300, SWAP_EXACT, "bubbles full rate", swap_id, sample);
    wait_swap(swap_id, 4.0);
    wait_number((sample + 500) & 16'hFFFF);

    stream_full_rate = 1'b0;
    stream_random = 1'b1;
    message_swap(2, 1300, SWAP_EXACT, "bubbles irregular", swap_id, sample);
    wait_swap(swap_id, 5.0);
    wait_number((sample + 300) & 16'hFFFF);

    message_swap(3, 1300, SWAP_EXACT, "bubbles gap before N-1", swap_id, sample);
    gap_at_number = (sample - 1) & 16'hFFFF;
    gap_length = 40;
    wait_swap(swap_id, 5.0);
    wait_number((sample + 300) & 16'hFFFF);

    stream_random = 1'b0;
    stream_full_rate = 1'b1;
    message_swap(4, 1300, SWAP_EXACT, "bubbles gap before N", swap_id, sample);
    gap_at_number = sample;
    gap_length = 25;
    wait_swap(swap_id, 5.0);
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN), "after the bubbles", status);
    expect_state(4, "after the bubbles");
    wait_number((sample + 500) & 16'hFFFF);

    // The build ends while N-1 is held back, so N-1 has not reached the address stage and the swap is on
    // time. Both parities of N are taken, because the late test works from the low bits of the count.
    for (int parity = 0; parity < 2; parity++) begin
      int ahead;
      ahead = 40 + ((sample_ahead(40) & 1) ^ parity);
      message_swap(2 + parity, ahead, SWAP_EXACT, {"bubbles build ends in a gap before N-1, N ", parity_name[parity]},
                   swap_id, sample);
      gap_at_number = (sample - 1) & 16'hFFFF;
      gap_length = 1400;
      wait_swap(swap_id, 5.0);
      expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_OVERRUN), "build ending in a gap before N-1", status);
      expect_state(2 + parity, "after a build that ended in a gap before N-1");
      wait_number((sample + 200) & 16'hFFFF);
    end
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    int swap_id;
    int sample;
    int lost_before;
    int entries_before;
    int mark;
    real anchor_ns;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    logic [31:0] power_on [6];
    logic [11:0] configuration [6] = '{REG_CTRL, REG_CAP_DELAY, REG_FB_TIMEOUT, REG_DIAG_THRESH, REG_PIVOT_FLOOR,
                                      REG_LOAD_MIN};
    watchdog_us = 90.0;
    bring_up();
    foreach (configuration[k]) apb_read(configuration[k], power_on[k]);
    configure_learning();
    write_coefficients(learn_state);
    write_coefficients(5);
    apb_write(REG_CAP_DELAY, 32'd80);
    apb_write(REG_DIAG_THRESH, 32'd5000);
    apb_write(REG_FB_TIMEOUT, 32'd5000);
    start_stream();
    wait_number(100);
    message_swap(5, NOTICE_SAMPLES, SWAP_EXACT, "reset_core state 5", swap_id, sample);
    wait_swap(swap_id, 4.0);
    set_learning(1'b1);
    wait_clk(300);

    // a short pulse during an APB read: the read ends with PSLVERR and data 0, and is not answered twice
    fork
      apb_read_raw(REG_ID, data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.1;
        rst_n = 1'b0;
        #4.7;
        rst_n = 1'b1;
      end
    join
    if (!error || data !== 32'h0)
      fail($sformatf("read in flight at a short rst_n pulse: PSLVERR %0b, data 0x%08h", error, data));
    apb_read_raw(REG_ID, data, error);
    if (!error && data !== ID_VALUE) fail($sformatf("read after a short rst_n pulse returned 0x%08h", data));
    wait_clk(100);
    apb_read_raw(REG_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("read 100 cycles after a short rst_n pulse: 0x%08h, PSLVERR %0b", data, error));
    foreach (configuration[k])
      apb_expect(configuration[k], 32'hFFFF_FFFF, power_on[k], "configuration after rst_n, against its power-on value");
    expect_flags(32'h1 << ST_COUNT_RESTART, (32'h1 << ST_TABLES_VALID) | (32'h1 << ST_BUSY) |
                 (32'h1 << ST_SWAP_PENDING) | (32'h7 << 20), "after a short rst_n pulse", status);
    clear_status(EVENT_FLAGS);

    // a long reset: every access while it is seen ends with PSLVERR and data 0
    fork
      begin
        #1.3;
        rst_n = 1'b0;
        #420.0;
        rst_n = 1'b1;
      end
      begin
        #40.0;
        apb_read_raw(REG_CAP_DELAY, data, error);
        if (!error || data !== 32'h0)
          fail($sformatf("read during rst_n: PSLVERR %0b, data 0x%08h", error, data));
        apb_write_raw(REG_CAP_DELAY, 32'd99, 4'hF, error);
        if (!error) fail("write during rst_n completed without PSLVERR");
        apb_write_raw(REG_COEF + 12'h3F8, 32'h1234_5678, 4'hF, error);
        if (!error) fail("coefficient write during rst_n completed without PSLVERR");
      end
      begin
        #200.0;
        rffe_send(5, 300);
      end
    join
    apb_read_raw(REG_ID, data, error);
    if (!error && data !== ID_VALUE) fail($sformatf("read in the first cycle after rst_n returned 0x%08h", data));
    if (error) note("read in the first cycle after rst_n: PSLVERR");
    else note("read in the first cycle after rst_n: ID");
    apb_expect(REG_CAP_DELAY, 32'hFFFF_FFFF, power_on[1], "CAP_DELAY after a long rst_n");
    apb_read(REG_COEF + 12'h3F8, data);
    if (data == 32'h1234_5678) fail("coefficient write during rst_n was stored");
    wait_clk(2500);
    expect_flags(32'h1 << ST_COUNT_RESTART, (32'h1 << ST_TABLES_VALID) | (32'h1 << ST_BUILD_DONE) |
                 (32'h1 << ST_SWAP_PENDING) | (32'h7 << 20), "after a long rst_n with a message in it", status);
    clear_status(EVENT_FLAGS);

    // rst_n between clk edges in mid-traffic, with a read in flight
    stream_full_rate = 1'b1;
    wait_clk(100);
    mark = failure_mark();
    lost_before = reset_lost_samples;
    entries_before = reset_entries;
    apb_write(REG_FB_TIMEOUT, 32'd5000);
    fork
      apb_read_raw(REG_FB_TIMEOUT, data, error);
      begin
        wait (psel && penable);
        @(posedge clk);
        #0.35;
        rst_n = 1'b0;
        #30.0;
        @(posedge clk);
        #0.6;
        rst_n = 1'b1;
      end
    join
    if (!((error && data === 32'h0) || (!error && data === 32'd5000)))
      fail($sformatf("read in flight at rst_n: PSLVERR %0b, data 0x%08h", error, data));
    apb_read_raw(REG_ID, data, error);
    if (!((error && data === 32'h0) || (!error && data === ID_VALUE)))
      fail($sformatf("read in the first cycle after rst_n: PSLVERR %0b, data 0x%08h", error, data));
    wait_number(200);
    if (reset_entries != entries_before + 1 || reset_lost_samples == lost_before)
      fail("rst_n in mid-traffic did not enter reset once with samples in flight");
    settle_feedback();
    apb_expect(REG_FB_TIMEOUT, 32'hFFFF_FFFF, power_on[2], "FB_TIMEOUT after rst_n in mid-traffic");
    clear_status(EVENT_FLAGS);
    case_result("rst_n_mid_traffic", mark);

    // the count restarted at 0 and the coefficients survived: the anchored swap is exact, and so is the update
    // The loop delay is stretched so that the lag falls in the last alignment sweep (lags 30 and 31).
    configure_learning();
    feedback_delay_ns = 28.7;
    anchor_learning("reset_core anchor", swap_id, anchor_ns);
    expect_flags(0, (32'h1 << ST_LATE) | (32'h1 << ST_COUNT_RESTART), "after the swap that follows rst_n", status);
    finish_update(learn_state, update_estimate_us() + 15.0, "update after rst_n");
    apb_read(REG_LEARN_INFO, data);
    if (data[4:0] < 5'd30) fail($sformatf("lag %0d with the long loop delay, expected 30 or 31", data[4:0]));
    wait_swap(swap_id + 1, 10.0);
    wait_number((sample_number + 200) & 16'hFFFF);
  endtask

  // FIFO FILL BY CLOCK HOLDS
  // While the feedback window fills, clk stops eight times and the words of the loop delay pile up in the
  // FIFO, to 5 to 7 of its 8 words at read pointers of every value modulo 4. The feedback link has no
  // back-pressure, so a full flag raised a word early loses a word and one raised late overwrites one, and
  // either changes the learned coefficients. The loop delay of 6 ns leaves one word spare, since 8 ns fills
  // all 8.
  localparam real FIFO_FILL_DELAY_NS = 6.0;
  localparam real FIFO_HOLD_NS = 12.0;
  localparam int  HOLD_COUNT = 8;

  task automatic fill_fifo_by_holds();
    for (int k = 0; k < HOLD_COUNT; k++) begin
      @(negedge clk);
      clk_hold_ns = FIFO_HOLD_NS;
      wait_clk(37 + 3 * k);
    end
  endtask

  // FEEDBACK AND APB RESETS ALONE
  task automatic test_reset_side();
    int swap_id;
    int sample;
    real anchor_ns;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int mark;
    watchdog_us = 90.0;
    bring_up();
    configure_learning();
    write_coefficients(learn_state);
    apb_write(REG_FB_TIMEOUT, 32'd6000);
    start_stream();
    wait_number(100);
    message_swap(learn_state, NOTICE_SAMPLES, SWAP_EXACT, "reset_side swap", swap_id, sample);
    wait_swap(swap_id, 4.0);
    clear_status(EVENT_FLAGS);

    // fb_rst_n between fb_clk edges in mid-capture: dropped, and learning starts again
    mark = failure_mark();
    set_learning(1'b1);
    wait_status(32'h1 << ST_BUSY, 5.0, status, "capture start");
    #200.0;
    @(posedge fb_clk);
    #0.7;
    fb_rst_n = 1'b0;
    #31.0;
    @(posedge fb_clk);
    #1.3;
    fb_rst_n = 1'b1;
    apb_read_raw(REG_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("read in the first cycle after fb_rst_n: 0x%08h, PSLVERR %0b", data, error));
    wait_status(32'h1 << ST_DROPPED, 3.0, status, "drop by fb_rst_n");
    if (status[ST_UPDATE_DONE] || status[ST_FB_TIMEOUT])
      fail($sformatf("drop by fb_rst_n: STATUS 0x%08h, expected DROPPED alone", status));
    clear_status(32'h1 << ST_DROPPED);
    #1000.0;
    read_status(status);
    if (!status[ST_BUSY]) fail($sformatf("no capture after the drop (STATUS 0x%08h)", status));
    case_result("fb_rst_n_between_edges", mark);

    mark = failure_mark();

    // presetn during a write: the write lands whole or not at all, and the configuration stays
    fork
      apb_write_raw(REG_CAP_DELAY, 32'h0000_0123, 4'hF, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.2;
        presetn = 1'b0;
        #53.0;
        presetn = 1'b1;
      end
    join
    if (!apb_lost) fail("write across presetn was not cut");
    apb_read_raw(REG_CAP_DELAY, data, error);
    if (error) fail("read in the first cycle after presetn returned PSLVERR");
    if (data != 32'd64 && data != 32'h0123) fail($sformatf("CAP_DELAY 0x%08h after a write cut by presetn", data));
    apb_expect(REG_FB_TIMEOUT, 32'hFFFF_FFFF, 32'd6000, "FB_TIMEOUT kept over presetn");
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl_value(1'b1), "CTRL kept over presetn");
    apb_write(REG_CAP_DELAY, 32'd64);

    // presetn while idle, then an access in its first cycle
    @(posedge pclk);
    #3.7;
    presetn = 1'b0;
    #47.0;
    presetn = 1'b1;
    apb_read_raw(REG_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("read in the first cycle after presetn: 0x%08h, PSLVERR %0b", data, error));
    case_result("presetn_between_edges", mark);

    // The FIFO works after fb_rst_n alone: an anchored update is exact, also with clk holds that nearly
    // fill the FIFO. fb_clk runs 0.3% fast meanwhile, so its phase against clk sweeps through every value
    // and the write side meets every pointer latency.
    fb_clk_half_ns = FB_CLK_HALF_NS * 0.997;
    mark = failure_mark();
    feedback_delay_ns = FIFO_FILL_DELAY_NS;
    anchor_start(learn_state, "reset_side anchor", swap_id, sample);
    anchor_finish(swap_id, sample, anchor_ns);
    fill_fifo_by_holds();
    clear_status(EVENT_FLAGS);
    finish_update(learn_state, update_estimate_us() + 15.0, "update after fb_rst_n");
    case_result("fifo_filled_by_clk_holds", mark);
    wait_swap(swap_id + 1, 10.0);
    wait_number((sample_number + 200) & 16'hFFFF);
  endtask

  // MESSAGE DURING THE BLEND
  // The first update times its blend from the anchoring swap; the second gets a message for the same state in
  // its blend burst, and the build must take the whole blended set. Anchored updates repeat the same timing,
  // so the second and third also carry a coefficient write that waits behind the burst when presetn cuts it.
  localparam logic [11:0] STUCK_ADDRESS = REG_COEF + 12'h388;     // state 7, tap 0, slot 2
  localparam logic [11:0] REISSUE_ADDRESS = REG_COEF + 12'h3B4;   // state 7, tap 1, slot 5

  // The write reaches the core about 25 to 35 ns after it is posted, and the burst ends about 25 ns before
  // irq rises, so posting it 120 ns ahead of irq puts it near the start of the burst.
  task automatic presetn_reissue(input bit new_write, input real irq_ns, input string name);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error_old;
    bit error_new;
    real pulse_ns;
    int mark;
    mark = failure_mark();
    old_value = new_write ? 32'h0A1B_2C3D : 32'h1F2E_3D4C;
    new_value = 32'h5566_0778;
    while ($realtime < irq_ns - 120.0) @(posedge clk);
    fork
      apb_write_raw(STUCK_ADDRESS, old_value, 4'hF, error_old);
      begin
        wait (psel && penable);
        @(posedge pclk);
        #6.0;
        pulse_ns = $realtime;
        presetn = 1'b0;
        #20.0;
        presetn = 1'b1;
      end
    join
    if (!apb_lost) fail($sformatf("%s: the stuck write ended before presetn", name));
    while ($realtime < pulse_ns + 60.0) #0.1;
    if (new_write) begin
      apb_write_raw(REISSUE_ADDRESS, new_value, 4'hF, error_new);
      if (error_new) fail($sformatf("%s: the write after presetn ended with PSLVERR", name));
      apb_expect(REISSUE_ADDRESS, 32'hFFFF_FFFF, new_value, $sformatf("%s: coefficient written after presetn", name));
    end else begin
      apb_read_raw(REG_ID, data, error_new);
      if (error_new || data !== ID_VALUE)
        fail($sformatf("%s: the read after presetn returned 0x%08h with PSLVERR %0b", name, data, error_new));
    end
    apb_expect(STUCK_ADDRESS, 32'hFFFF_FFFF, old_value, $sformatf("%s: coefficient write cut by presetn", name));
    case_result(name, mark);
  endtask

  task automatic test_blend_message();
    int swap_id;
    int swap_message;
    int sample;
    int build_plain;
    int build_measured;
    real anchor_ns;
    real blend_offset_ns;
    int set_before;
    int refresh_id;
    int mark;
    string outcome;
    logic [31:0] data;
    logic [31:0] status;
    watchdog_us = 225.0;
    bring_up();
    configure_learning();
    write_coefficients(learn_state);
    apb_write(STUCK_ADDRESS, 32'h0);
    apb_write(REISSUE_ADDRESS, 32'h0);
    apb_write(REG_IRQ_EN, 32'h1 << ST_UPDATE_DONE);
    start_stream();
    wait_number(100);

    // first update, and its refresh swap with samples offered every cycle around it
    mark = failure_mark();
    anchor_learning("blend_message anchor 1", swap_id, anchor_ns);
    apb_read(REG_BUILD_CYCLES, data);
    build_plain = int'(data);
    irq_rise_ns = -1.0;
    refresh_id = resolved_count + expect_kind.size();
    fork
      begin
        wait (irq_rise_ns >= 0.0);
        stream_full_rate = 1'b1;
      end
      finish_update(learn_state, update_estimate_us() + 15.0, "blend_message update 1");
    join
    if (irq_rise_ns < 0.0) fail("irq did not rise with UPDATE_DONE");
    blend_offset_ns = irq_rise_ns - anchor_ns;
    note($sformatf("UPDATE_DONE on irq %0.1f ns after the anchoring swap", blend_offset_ns));
    wait_swap(refresh_id, 10.0);
    wait_number((resolved_sample[refresh_id] + 20) & 16'hFFFF);
    for (int k = -2; k < 2; k++)
      if (accept_cycle[(resolved_sample[refresh_id] + k + 1) & 16'hFFFF] != accept_cycle[(resolved_sample[refresh_id] + k) & 16'hFFFF] + 1)
        fail("the samples around the refresh swap were not back to back");
    settle_feedback();
    case_result("refresh_swap_at_once", mark);
    restore_state(learn_state);

    // second update: a message for the same state and a stuck coefficient write in its blend burst
    anchor_learning("blend_message anchor 2", swap_id, anchor_ns);
    clear_status(EVENT_FLAGS);
    set_before = build_table_set(learn_state);
    fork
      presetn_reissue(1'b0, anchor_ns + blend_offset_ns, "presetn_reissue_read");
      begin
        while ($realtime < anchor_ns + blend_offset_ns - blend_lead_ns) @(posedge clk);
        sample = sample_ahead(NOTICE_SAMPLES);
        swap_message = add_swap(SWAP_EXACT, sample, -1, "message during the blend");
        expect_alternative(set_before);
        rffe_send(learn_state, sample);
      end
    join
    wait_update_end(10.0, "blend_message update 2", status);
    if (!status[ST_UPDATE_DONE]) fail($sformatf("update 2 ended with STATUS 0x%08h", status));
    accept_update(learn_state, 1'b0, "blend_message update 2");
    supply_swap_tables(build_table_set(learn_state));
    wait_swap(swap_message, 6.0);
    apb_read(REG_BUILD_CYCLES, data);
    build_measured = int'(data);
    outcome = resolved_alternative[swap_message] ? "before the blend" : "after the blend";
    note($sformatf("build for a message in the blend: %0d cycles against %0d without a wait; tables %s",
                   build_measured, build_plain, outcome));
    if (build_measured < build_plain + 4 || resolved_alternative[swap_message])
      fail($sformatf("the message did not meet the blend burst (build %0d cycles, %0d without a wait)",
                     build_measured, build_plain));
    read_status(status);
    if (status[ST_LATE]) fail("LATE after the message during the blend");
    restore_state(learn_state);

    // third update: the access after presetn is a write of another coefficient
    anchor_learning("blend_message anchor 3", swap_id, anchor_ns);
    clear_status(EVENT_FLAGS);
    presetn_reissue(1'b1, anchor_ns + blend_offset_ns, "presetn_reissue_write");
    finish_update(learn_state, 10.0, "blend_message update 3");
    wait_swap(swap_id + 1, 10.0);
    apb_write(REG_IRQ_EN, 32'h0);
    wait_number((sample_number + 300) & 16'hFFFF);
  endtask
