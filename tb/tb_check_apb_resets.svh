  // APB ACCESSES AROUND SHORT PRESETN AND RST_N PULSES
  // These checks drive the APB inputs themselves, edge by edge, while the shared master is idle.
  localparam real PCLK_PERIOD_NS = 2.0 * PCLK_HALF_NS;
  localparam int  PULSE_ACCESS_LIMIT = 40;          // pclk edges before an access counts as hung

  // core reset at the west port
  real core_ready_fall_ns = -1.0;
  real core_ready_rise_ns = -1.0;

  always @(negedge s_axis_tready) core_ready_fall_ns = $realtime;
  always @(posedge s_axis_tready) core_ready_rise_ns = $realtime;

  task automatic bus_setup(input logic [11:0] address, input logic [31:0] data);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b1;
    paddr <= address;
    pwdata <= data;
    pstrb <= 4'hF;
    pprot <= 3'b010;
  endtask

  task automatic bus_release();
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  function automatic string join_problem(input string problem, input string more);
    return (problem == "") ? more : {problem, "; ", more};
  endfunction

  // PRESETN PULSE AFTER A WAITING WRITE
  // A 0.3 ns pulse falls between two pclk edges, at 15 places 3.3 ns apart that run from the setup phase of an
  // FB_DELAY write to its last cycle. The master shares presetn, so it drops the write at the fall and sets up a
  // DIAG_THRESH write at the second edge after it (e2), with the access phase at e3. Every place stays at least
  // 1 ns from an edge, so the slave's reset asserts after e2 and releases after e4.
  localparam real PRESETN_PULSE_NS = 0.3;
  localparam real PRESETN_FIRST_NS = 1.5;           // fall after the setup edge of the FB_DELAY write
  localparam real PRESETN_STEP_NS = 3.3;
  localparam int  PRESETN_POSITIONS = 15;
  localparam logic [31:0] DELAY_BEFORE = 32'h0000_00AA;
  localparam logic [31:0] DELAY_WRITTEN = 32'h0000_0155;

  task automatic presetn_pulse_position(input int position, output string problem);
    real fall_ns;
    real edge_ns;
    real setup_ns;
    bit old_active;
    bit old_done;
    bit done;
    bit error;
    int done_edge;
    logic [31:0] thresh_written;
    logic [31:0] data;
    bit read_error;
    string place;
    problem = "";
    old_done = 1'b0;
    done = 1'b0;
    error = 1'b0;
    done_edge = 0;
    thresh_written = 32'h00D1_A500 + 32'(position);
    apb_write(REG_FB_DELAY, DELAY_BEFORE);

    // FB_DELAY write up to the fall
    @(posedge pclk);
    bus_setup(REG_FB_DELAY, DELAY_WRITTEN);
    @(posedge pclk);
    edge_ns = $realtime;
    setup_ns = edge_ns;
    fall_ns = edge_ns + PRESETN_FIRST_NS + PRESETN_STEP_NS * real'(position);
    penable <= 1'b1;
    old_active = 1'b1;
    while (edge_ns + PCLK_PERIOD_NS < fall_ns) begin
      @(posedge pclk);
      edge_ns = $realtime;
      if (old_active && pready === 1'b1) begin
        old_active = 1'b0;
        old_done = 1'b1;
        bus_release();
      end
    end
    place = $sformatf("presetn pulse %0d, falling %0.1f ns before e1 = s+%0d with the FB_DELAY write set up at s",
                      position, edge_ns + PCLK_PERIOD_NS - fall_ns, int'((edge_ns - setup_ns) / PCLK_PERIOD_NS) + 1);
    if (old_done) place = {place, " and already done"};

    // pulse, with the master reset from the same pin
    #(fall_ns - $realtime);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    #(PRESETN_PULSE_NS);
    presetn = 1'b1;

    // DIAG_THRESH write: setup at e2, access phase from e3
    @(posedge pclk);
    bus_setup(REG_DIAG_THRESH, thresh_written);
    @(posedge pclk);
    penable <= 1'b1;
    for (int edge_index = 3; edge_index < 3 + PULSE_ACCESS_LIMIT; edge_index++) begin
      @(posedge pclk);
      if (edge_index <= 4 && (pready !== 1'b0 || pslverr !== 1'b0))
        problem = join_problem(problem, $sformatf(
          "pready %b and pslverr %b at e%0d while the slave's reset is asserted, expected both low from e3 to e4",
          pready, pslverr, edge_index));
      if (pready === 1'b1) begin
        done = 1'b1;
        done_edge = edge_index;
        error = pslverr;
        break;
      end
    end
    bus_release();

    // what the two writes left
    apb_read_raw(REG_DIAG_THRESH, data, read_error);
    if (!done)
      problem = join_problem(problem, $sformatf(
        "the DIAG_THRESH write got no pready by e%0d, expected it to wait and then be served",
        3 + PULSE_ACCESS_LIMIT));
    else if (error)
      problem = join_problem(problem, $sformatf(
        "the DIAG_THRESH write ended with PSLVERR at e%0d, expected it served without error", done_edge));
    if (read_error || data !== thresh_written)
      problem = join_problem(problem, $sformatf(
        "the DIAG_THRESH write ended at e%0d after %0d wait states and DIAG_THRESH then reads 0x%08h (PSLVERR %0b), expected 0x%08h, its own data",
        done_edge, done_edge - 3, data, read_error, thresh_written));

    // The cut FB_DELAY write may have been carried out, unless it had already ended.
    apb_read_raw(REG_FB_DELAY, data, read_error);
    if (read_error || (old_done && data !== DELAY_WRITTEN))
      problem = join_problem(problem, $sformatf("FB_DELAY reads 0x%08h (PSLVERR %0b), expected 0x%08h", data,
                                                read_error, DELAY_WRITTEN));
    else if (data !== DELAY_WRITTEN && data !== DELAY_BEFORE)
      problem = join_problem(problem, $sformatf("FB_DELAY reads 0x%08h, expected 0x%08h or 0x%08h", data,
                                                DELAY_BEFORE, DELAY_WRITTEN));
    if (problem != "") problem = {place, ": ", problem};
  endtask

  task automatic check_presetn_pulse();
    logic [31:0] delay_kept;
    logic [31:0] thresh_kept;
    int failed;
    string first_problem;
    watchdog_us += 10.0;
    failed = 0;
    first_problem = "";
    apb_read(REG_FB_DELAY, delay_kept);
    apb_read(REG_DIAG_THRESH, thresh_kept);

    for (int position = 0; position < PRESETN_POSITIONS; position++) begin
      string problem;
      presetn_pulse_position(position, problem);
      if (problem != "") begin
        failed++;
        if (failed == 1) first_problem = problem;
        note(problem);
      end
    end
    note($sformatf("presetn pulses after a waiting write: %0d of %0d places failed", failed, PRESETN_POSITIONS));

    apb_write(REG_FB_DELAY, delay_kept);
    apb_write(REG_DIAG_THRESH, thresh_kept);
    if (failed != 0)
      fail($sformatf("%0d of %0d presetn pulses across a waiting write failed, the first: %s", failed,
                     PRESETN_POSITIONS, first_problem));
  endtask

  // RST_N PULSE ACROSS A REGISTER WRITE
  // A 3 ns pulse falls at 40 places 1.7 ns apart, from before the setup edge p of a write to after its end.
  // After the pulse the register is read once both the core and the slave's view of rst_n are out of reset.
  // A write that ends with PSLVERR must have had no effect. One that ends without it is undone if its access
  // phase began before the core entered reset, and keeps its value if it was set up after the core left reset.
  // Between the two the port cannot tell on which side of the reset the core took the write, so either value
  // passes there.
  localparam real CORE_PULSE_NS = 3.0;
  localparam real CORE_FIRST_NS = -15.3;            // fall against p
  localparam real CORE_STEP_NS = 1.7;
  localparam int  CORE_POSITIONS = 40;
  localparam real CORE_VIEW_SETTLE_NS = 60.0;       // the pclk view releases at most 50 ns after the rise
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_1000;
  localparam logic [31:0] TIMEOUT_WRITTEN = 32'h0000_0F06;

  typedef enum int {OUTCOME_RESET, OUTCOME_WRITTEN, OUTCOME_EITHER} pulse_outcome_t;

  task automatic rst_n_pulse_position(input logic [11:0] address, input logic [31:0] data_written,
                                      input logic [31:0] reset_value, input logic [31:0] written_value,
                                      input logic [31:0] mask, input string name, input int position,
                                      output string problem, output bit error, output pulse_outcome_t outcome);
    real start_ns;
    real fall_ns;
    real setup_ns;
    real access_ns;
    real done_ns;
    bit done;
    logic [31:0] data;
    bit read_error;
    string reason;
    string ending;
    problem = "";
    done = 1'b0;
    error = 1'b0;
    setup_ns = 0.0;
    access_ns = 0.0;
    done_ns = 0.0;

    @(posedge pclk);
    start_ns = $realtime;
    fall_ns = start_ns + 3.0 * PCLK_PERIOD_NS + CORE_FIRST_NS + CORE_STEP_NS * real'(position);
    fork
      begin
        #(fall_ns - $realtime);
        rst_n = 1'b0;
        #(CORE_PULSE_NS);
        rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        bus_setup(address, data_written);
        @(posedge pclk);
        setup_ns = $realtime;
        penable <= 1'b1;
        for (int edge_index = 1; edge_index <= PULSE_ACCESS_LIMIT; edge_index++) begin
          @(posedge pclk);
          if (edge_index == 1) access_ns = $realtime;
          if (pready === 1'b1) begin
            done = 1'b1;
            done_ns = $realtime;
            error = pslverr;
            break;
          end
        end
        bus_release();
      end
    join

    // read back once both resets are over
    while ($realtime < fall_ns + CORE_PULSE_NS + CORE_VIEW_SETTLE_NS || s_axis_tready !== 1'b1) @(posedge pclk);
    apb_read_raw(address, data, read_error);

    if (core_ready_fall_ns < fall_ns || core_ready_rise_ns < core_ready_fall_ns) begin
      problem = "s_axis_tready did not show the core reset";
      outcome = OUTCOME_EITHER;
      reason = "";
    end else if (error) begin
      outcome = OUTCOME_RESET;
      reason = "an access that ends with PSLVERR has no effect";
    end else if (access_ns < core_ready_fall_ns) begin
      outcome = OUTCOME_RESET;
      reason = "the core reset came after the write and undoes it";
    end else if (setup_ns > core_ready_rise_ns) begin
      outcome = OUTCOME_WRITTEN;
      reason = "the write came after the core reset";
    end else begin
      outcome = OUTCOME_EITHER;
      reason = "";
    end

    if (!done) ending = "got no pready";
    else if (error) ending = "ended with PSLVERR";
    else ending = "ended without PSLVERR";
    if (!done)
      problem = join_problem(problem, $sformatf("the write got no pready in %0d pclk cycles, expected it to end",
                                                PULSE_ACCESS_LIMIT));
    if (read_error)
      problem = join_problem(problem, $sformatf("the read of %s after both resets ended with PSLVERR, expected it served",
                                                name));
    else if (outcome == OUTCOME_RESET && (data & mask) !== (reset_value & mask))
      problem = join_problem(problem, $sformatf("%s reads 0x%08h, expected 0x%08h as reset (%s)", name, data & mask,
                                                reset_value & mask, reason));
    else if (outcome == OUTCOME_WRITTEN && (data & mask) !== (written_value & mask))
      problem = join_problem(problem, $sformatf("%s reads 0x%08h, expected 0x%08h as written (%s)", name,
                                                data & mask, written_value & mask, reason));
    else if ((data & mask) !== (reset_value & mask) && (data & mask) !== (written_value & mask))
      problem = join_problem(problem, $sformatf("%s reads 0x%08h, expected 0x%08h or 0x%08h", name, data & mask,
                                                reset_value & mask, written_value & mask));
    if (problem != "")
      problem = $sformatf("rst_n pulse %0d falling %0.1f ns from the setup edge p of a write of 0x%08h to %s, core in reset %0.1f to %0.1f ns from p, the write %s %0.0f ns after p: %s",
                          position, fall_ns - setup_ns, data_written, name, core_ready_fall_ns - setup_ns,
                          core_ready_rise_ns - setup_ns, ending, done_ns - setup_ns, problem);
  endtask

  task automatic rst_n_pulse_sweep(input logic [11:0] address, input logic [31:0] data_written,
                                   input logic [31:0] reset_value, input logic [31:0] written_value,
                                   input logic [31:0] mask, input string name, inout int failed,
                                   inout string first_problem);
    int failed_here;
    int errors;
    int outcomes [3];
    failed_here = 0;
    errors = 0;
    outcomes = '{0, 0, 0};
    for (int position = 0; position < CORE_POSITIONS; position++) begin
      string problem;
      bit error;
      pulse_outcome_t outcome;
      rst_n_pulse_position(address, data_written, reset_value, written_value, mask, name, position, problem, error,
                           outcome);
      if (error) errors++;
      else outcomes[outcome]++;
      if (problem != "") begin
        failed_here++;
        failed++;
        if (failed == 1) first_problem = problem;
        note(problem);
      end
    end
    note($sformatf("rst_n pulses across a write of %s: %0d ended with PSLVERR; without it, %0d began before the core reset, %0d after it and %0d across it; %0d of %0d places failed",
                   name, errors, outcomes[OUTCOME_RESET], outcomes[OUTCOME_WRITTEN], outcomes[OUTCOME_EITHER],
                   failed_here, CORE_POSITIONS));
  endtask

  // COUNT_RESTART is set by every rst_n, so a W1C write of it shows whether it was carried out after the reset.
  logic [11:0] pulse_kept_registers [8] = '{REG_CTRL, REG_IRQ_EN, REG_CAP_DELAY, REG_FB_DELAY, REG_FB_TIMEOUT,
                                            REG_DIAG_THRESH, REG_PIVOT_FLOOR, REG_LOAD_MIN};

  task automatic check_rst_n_pulse_access();
    logic [31:0] kept [8];
    logic [31:0] status;
    int state;
    int swap_id;
    int sample;
    int failed;
    string first_problem;
    watchdog_us += 40.0;
    failed = 0;
    first_problem = "";
    foreach (pulse_kept_registers[k]) apb_read(pulse_kept_registers[k], kept[k]);
    read_status(status);
    state = int'(status[22:20]);
    apb_write(REG_FB_TIMEOUT, TIMEOUT_RESET);

    rst_n_pulse_sweep(REG_FB_TIMEOUT, TIMEOUT_WRITTEN, TIMEOUT_RESET, TIMEOUT_WRITTEN, 32'hFFFF_FFFF, "FB_TIMEOUT",
                      failed, first_problem);
    rst_n_pulse_sweep(REG_STATUS, 32'h1 << ST_COUNT_RESTART, 32'h1 << ST_COUNT_RESTART, 32'h0,
                      32'h1 << ST_COUNT_RESTART, "STATUS[8] COUNT_RESTART", failed, first_problem);

    // back to the configuration and tables of before
    foreach (pulse_kept_registers[k]) apb_write(pulse_kept_registers[k], kept[k]);
    clear_status(EVENT_FLAGS);
    message_swap(state, NOTICE_SAMPLES, SWAP_EXACT, "after the rst_n pulses", swap_id, sample);
    wait_swap(swap_id, 4.0);
    expect_state(state, "after the rst_n pulses");
    clear_status(EVENT_FLAGS);
    if (failed != 0)
      fail($sformatf("%0d of %0d rst_n pulses across a register write failed, the first: %s", failed,
                     2 * CORE_POSITIONS, first_problem));
  endtask
