  // CYCLE COUNT
  longint clk_cycle = 0;

  // PORT EDGE ASSERTIONS
  // Every registered output changes only right after a rising edge of its own clock, also when a reset
  // pin falls between edges. Test mode hands the reset pins straight through and is left out.
  real clk_rise_ns = -1.0;
  bit  edge_checks_on = 1'b0;

  // Reset figure failures are deferred, and only the first of each kind is printed, so that a run goes on
  // to its other cases and still fails at the end.
  int edge_failures = 0;
  int figure_failures = 0;

  function automatic void figure_fail(input string message);
    figure_failures++;
    if (figure_failures == 1) defer_fail(message);
  endfunction

  // A case passes when no failure, deferred ones included, was recorded since its mark.
  function automatic int failure_mark();
    return failures + deferred_failures + figure_failures + edge_failures;
  endfunction

  function automatic void case_result(input string name, input int mark);
    if (failure_mark() == mark) note($sformatf("case %s passed", name));
    else note($sformatf("case %s failed", name));
  endfunction

  function automatic void check_edge(input string port, input real rise_ns, input string clock);
    if (!edge_checks_on || test_mode) return;
    if ($realtime - rise_ns > 0.0005 || rise_ns < 0.0) begin
      edge_failures++;
      if (edge_failures == 1)
        defer_fail($sformatf("%s changed %0.3f ns after the last rising edge of %s", port, $realtime - rise_ns, clock));
    end
  endfunction

  always @(s_axis_tready) check_edge("s_axis_tready", clk_rise_ns, "clk");
  always @(m_axis_tvalid) check_edge("m_axis_tvalid", clk_rise_ns, "clk");
  always @(pready) check_edge("pready", pclk_rise_ns, "pclk");
  always @(pslverr) check_edge("pslverr", pclk_rise_ns, "pclk");
  always @(irq) check_edge("irq", pclk_rise_ns, "pclk");

  // INPUT SOURCE
  // Samples are offered on 98,304 of every 106,250 clk cycles (983.04 of 1,062.5 MHz).
  localparam int RATE_STEP = 98304;
  localparam int RATE_PERIOD = 106250;

  typedef enum int {SOURCE_POOL, SOURCE_TONE} source_kind_t;

  bit          stream_enable = 1'b0;
  bit          stream_full_rate = 1'b0;  // a sample every cycle
  bit          stream_random = 1'b0;     // irregular bubbles, about 40%
  bit          stream_half_rate = 1'b0;  // a sample every other cycle
  logic [31:0] bubble_state = 32'h2545_F491;
  source_kind_t source_kind = SOURCE_POOL;
  int          rate_accumulator = 0;
  int          gap_cycles = 0;           // idle cycles requested by a test
  int          gap_at_number = -1;       // a gap of gap_length cycles before this sample number
  int          gap_length = 0;
  int          rebase_number = -1;       // the sample of this number takes stream line rebase_index
  int          rebase_index = 0;
  longint      stream_position = 0;      // index of the next sample of the stream
  logic [31:0] stream_pool [];           // the stream repeats with this period
  int          tone_amplitude = 25985;   // full scale at 45 degrees, |x| = 36,748

  // Accepted samples in flight, oldest first
  longint      flight_cycle [$];
  logic [31:0] flight_data [$];
  int          flight_number [$];
  int          flight_epoch [$];
  bit          flight_lost [$];          // accepted before a core reset: may never come out

  int          sample_number = 0;        // number of the next sample to be accepted
  longint      accept_cycle [65536];     // clk edge at which each sample number was last accepted
  int          output_watch_number = -1;
  longint      output_watch_cycle = -1;  // clk edge at which that sample left m_axis
  longint      accepted_total = 0;

  // Constant envelope: a quarter-rate tone at 45 degrees.
  function automatic logic [31:0] tone_sample(input longint position);
    case (position % 4)
      0: return pack_sample(tone_amplitude, tone_amplitude);
      1: return pack_sample(-tone_amplitude, tone_amplitude);
      2: return pack_sample(-tone_amplitude, -tone_amplitude);
      default: return pack_sample(tone_amplitude, -tone_amplitude);
    endcase
  endfunction

  function automatic logic [31:0] stream_sample(input longint position);
    longint length;
    if (source_kind == SOURCE_TONE) return tone_sample(position);
    length = stream_pool.size();
    if (length == 0) return '0;
    return stream_pool[position % length];
  endfunction

  // OUTPUT OBSERVATION
  longint latency_count = 0;
  int     latency_min = 1000000;
  int     latency_max = 0;
  real    output_first_ns = -1.0;
  real    output_last_ns = -1.0;
  longint output_window_count = 0;
  bit     measure_rate = 1'b0;

  // CORE RESET
  // The clk reset synchronizer asserts its output after the second edge that follows the fall of rst_n and
  // releases it after the fourth edge that follows the rise. s_axis_tready is that output, and the core
  // logic enters reset at the first edge that sees it low, so samples still in flight then are lost.
  localparam int EDGES_TO_ASSERT = 2;
  localparam int EDGES_TO_RELEASE = 4;

  int core_fall_edges = 1000;            // clk edges since rst_n last fell
  int core_rise_edges = 1000;            // clk edges since rst_n last rose
  bit ready_before_fall = 1'b0;
  bit core_in_reset = 1'b0;
  int reset_entries = 0;
  int reset_lost_samples = 0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    ready_before_fall = edge_checks_on && (s_axis_tready === 1'b1);
  end

  always @(posedge rst_n) core_rise_edges = 0;

  // Expected s_axis_tready at this edge: 0, 1, or -1 where the figures allow either. Each figure may take one
  // more edge when the pin changes close to an edge.
  function automatic int ready_expected();
    bit held;
    if (test_mode) return rst_n ? 1 : 0;
    held = !rst_n || core_rise_edges <= EDGES_TO_RELEASE;
    if (!held) return (core_rise_edges == EDGES_TO_RELEASE + 1) ? -1 : 1;
    if (core_fall_edges > EDGES_TO_ASSERT + 1) return 0;
    if (core_fall_edges == EDGES_TO_ASSERT + 1) return -1;
    return ready_before_fall ? 1 : -1;
  endfunction

  int rst_high_edges = 0;

  // Until the first reset has reached the core, the output registers hold their power-up state, which a
  // gate-level run starts at random. Output checks begin at the edge after the core logic entered reset.
  bit outputs_defined = 1'b0;

  always @(posedge clk) begin
    bit accepted;
    int expected_ready;
    clk_rise_ns = $realtime;
    clk_cycle++;
    if (core_fall_edges < 1000) core_fall_edges++;
    if (core_rise_edges < 1000) core_rise_edges++;
    if (!rst_n && core_fall_edges > EDGES_TO_ASSERT + 2) outputs_defined = 1'b1;

    // ready against the synchronizer figures
    if (!rst_n) rst_high_edges = 0;
    else rst_high_edges++;
    expected_ready = ready_expected();
    if (clk_cycle > 1 && expected_ready >= 0 && s_axis_tready !== 1'(expected_ready))
      figure_fail($sformatf("s_axis_tready %b at clk edge %0d after rst_n fell and %0d after it rose, expected %0d (test_mode %b)",
                            s_axis_tready, core_fall_edges, core_rise_edges, expected_ready, test_mode));
    if (^{m_axis_tvalid, s_axis_tready} === 1'bx && rst_high_edges > EDGES_TO_RELEASE)
      fail("m_axis_tvalid or s_axis_tready unknown after reset");

    // accepted sample
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      flight_cycle.push_back(clk_cycle);
      flight_data.push_back(s_axis_tdata);
      flight_number.push_back(sample_number);
      flight_epoch.push_back(core_epoch);
      flight_lost.push_back(1'b0);
      accept_cycle[sample_number] = clk_cycle;
      sample_number = (sample_number + 1) & 16'hFFFF;
      accepted_total++;
    end

    // samples lost to a core reset
    while (flight_cycle.size() != 0 && flight_lost[0] && clk_cycle - flight_cycle[0] > 12) begin
      void'(flight_cycle.pop_front());
      void'(flight_data.pop_front());
      void'(flight_number.pop_front());
      void'(flight_epoch.pop_front());
      void'(flight_lost.pop_front());
    end

    // output sample
    if (!outputs_defined) begin
    end else if (m_axis_tvalid === 1'b1) begin
      int latency;
      if (flight_cycle.size() == 0) begin
        fail($sformatf("m_axis_tvalid with no sample in flight (data 0x%08h)", m_axis_tdata));
      end else begin
        latency = int'(clk_cycle - flight_cycle[0]);
        if (flight_lost[0])
          fail($sformatf("sample %0d left m_axis after the core entered reset", flight_number[0]));
        if (latency != 12)
          fail($sformatf("sample %0d accepted in cycle %0d left in cycle %0d: latency %0d", flight_number[0],
                         flight_cycle[0], clk_cycle, latency));
        latency_count++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (measure_rate) begin
          if (output_first_ns < 0.0) output_first_ns = $realtime;
          output_last_ns = $realtime;
          output_window_count++;
        end
        if (flight_number[0] == output_watch_number && !flight_lost[0]) output_watch_cycle = clk_cycle;
        observe_output(m_axis_tdata);
        record_x.push_back(flight_data[0]);
        record_y.push_back(m_axis_tdata);
        record_number.push_back(flight_number[0]);
        record_epoch.push_back(flight_epoch[0]);
        void'(flight_cycle.pop_front());
        void'(flight_data.pop_front());
        void'(flight_number.pop_front());
        void'(flight_epoch.pop_front());
        void'(flight_lost.pop_front());
      end
    end else if (m_axis_tvalid !== 1'b0 && rst_high_edges > EDGES_TO_RELEASE) begin
      fail("m_axis_tvalid unknown");
    end else if (flight_cycle.size() != 0 && !flight_lost[0] && clk_cycle - flight_cycle[0] >= 12) begin
      fail($sformatf("sample %0d accepted in cycle %0d did not leave after 12 cycles", flight_number[0],
                     flight_cycle[0]));
    end

    // The first edge that sees ready low puts the core in reset, after this edge's output left.
    if (s_axis_tready === 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      reset_entries++;
      core_epoch++;
      sample_number = 0;
      foreach (flight_lost[k]) begin
        if (!flight_lost[k]) reset_lost_samples++;
        flight_lost[k] = 1'b1;
      end
    end else if (s_axis_tready === 1'b1) begin
      core_in_reset = 1'b0;
    end
    run_checker();

    // next offer
    if (s_axis_tvalid && !accepted) begin
      // AXI: an offered sample stays until taken
    end else if (stream_enable && gap_cycles == 0 && gap_at_number >= 0 && sample_number == gap_at_number) begin
      // hold back the sample of this number for a while
      gap_cycles = gap_length;
      gap_at_number = -1;
      s_axis_tvalid <= 1'b0;
    end else if (stream_enable && gap_cycles == 0) begin
      bit offer;
      if (stream_full_rate) begin
        offer = 1'b1;
      end else if (stream_half_rate) begin
        offer = clk_cycle[0];
      end else if (stream_random) begin
        bubble_state = bubble_state ^ (bubble_state << 13);
        bubble_state = bubble_state ^ (bubble_state >> 17);
        bubble_state = bubble_state ^ (bubble_state << 5);
        offer = bubble_state[7:0] > 8'd100;
      end else begin
        rate_accumulator += RATE_STEP;
        offer = rate_accumulator >= RATE_PERIOD;
        if (offer) rate_accumulator -= RATE_PERIOD;
      end
      s_axis_tvalid <= offer;
      if (offer && rebase_number >= 0) begin
        // this sample takes the number sample_number: line up rebase_number with rebase_index
        stream_position = longint'(rebase_index) - longint'((rebase_number - sample_number) & 16'hFFFF);
        while (stream_position < 0) stream_position += stream_pool.size();
        rebase_number = -1;
      end
      if (offer) begin
        s_axis_tdata <= stream_sample(stream_position);
        stream_position++;
      end
    end else begin
      if (gap_cycles > 0) gap_cycles--;
      s_axis_tvalid <= 1'b0;
    end
  end

  // STREAM HELPERS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_accepted(input longint count);
    while (accepted_total < count) @(posedge clk);
  endtask

  // Number of the sample that will be accepted this many samples from now.
  function automatic int sample_ahead(input int samples);
    return (sample_number + samples) & 16'hFFFF;
  endfunction

  task automatic start_stream();
    @(posedge clk);
    stream_enable = 1'b1;
  endtask

  // Stops offering and lets every sample in flight leave.
  task automatic drain_outputs();
    real limit;
    stream_enable = 1'b0;
    repeat (20) @(posedge clk);
    limit = $realtime + checker_block_limit_us * 1000.0 + 1000.0;
    while (record_x.size() != 0 && $realtime < limit) @(posedge clk);
  endtask

  task automatic check_scoreboard_empty();
    if (s_axis_tvalid) fail("a sample is still offered at the end of the run");
    foreach (flight_lost[k]) begin
      if (!flight_lost[k]) begin
        fail($sformatf("sample %0d accepted in cycle %0d never left", flight_number[k], flight_cycle[k]));
        break;
      end
    end
    if (record_x.size() != 0)
      fail($sformatf("%0d output samples left unchecked (waiting for swap %s)", record_x.size(),
                     expect_name.size() != 0 ? expect_name[0] : "none"));
    settle_swaps();
    if (expect_kind.size() != 0)
      fail($sformatf("expected swap %s (N=%0d) was never seen", expect_name[0], expect_sample[0]));
  endtask

  // RFFE MESSAGES

  longint rffe_cycle = -1;               // clk edge that samples the latest message

  task automatic rffe_send(input int state, input int sample);
    @(posedge clk);
    rffe_cycle = clk_cycle + 1;
    rffe_valid <= 1'b1;
    rffe_state <= 3'(state);
    rffe_sample <= 16'(sample);
    @(posedge clk);
    rffe_valid <= 1'b0;
    rffe_state <= 3'(state ^ 5);
    rffe_sample <= ~16'(sample);
    note($sformatf("RFFE message: state %0d, N=%0d, next sample %0d", state, sample, sample_number));
  endtask

  // POWER AMPLIFIER AND FEEDBACK

  typedef enum int {FEEDBACK_PA, FEEDBACK_ZERO, FEEDBACK_OFF, FEEDBACK_TONE} feedback_kind_t;

  feedback_kind_t feedback_kind = FEEDBACK_PA;
  real         feedback_delay_ns = 8.0;
  logic [31:0] pa_previous = '0;
  real         feedback_time [$];
  logic [31:0] feedback_data [$];


  // The tone feedback is the output tone at feedback_tone_amplitude, one quarter turn behind.
  int feedback_tone_amplitude = 23159;

  function automatic logic [31:0] tone_feedback(input logic [31:0] z);
    longint amplitude;
    amplitude = feedback_tone_amplitude;
    if (sample_i(z) >= 0 && sample_q(z) >= 0) return pack_sample(amplitude, -amplitude);
    if (sample_i(z) < 0 && sample_q(z) >= 0) return pack_sample(amplitude, amplitude);
    if (sample_i(z) < 0) return pack_sample(-amplitude, amplitude);
    return pack_sample(-amplitude, -amplitude);
  endfunction

  function automatic void observe_output(input logic [31:0] z);
    feedback_time.push_back($realtime);
    if (feedback_kind == FEEDBACK_TONE) feedback_data.push_back(tone_feedback(z));
    else feedback_data.push_back(pa_output(z, pa_previous));
    pa_previous = z;
  endfunction

  always @(posedge fb_clk) begin
    if (feedback_data.size() >= 2 && feedback_time[1] + feedback_delay_ns <= $realtime) begin
      case (feedback_kind)
        FEEDBACK_PA, FEEDBACK_TONE: begin
          fb_tdata <= {feedback_data[1], feedback_data[0]};
          fb_tvalid <= 1'b1;
        end
        FEEDBACK_ZERO: begin
          fb_tdata <= '0;
          fb_tvalid <= 1'b1;
        end
        default: begin
          fb_tvalid <= 1'b0;
        end
      endcase
      void'(feedback_time.pop_front());
      void'(feedback_time.pop_front());
      void'(feedback_data.pop_front());
      void'(feedback_data.pop_front());
    end else begin
      fb_tvalid <= 1'b0;
    end
  end

  // The feedback link carries 983.04 Msps, so a stretch at full rate leaves a backlog that the average rate
  // never drains, and the loop delay would grow out of the lag range. The input pauses until it is gone.
  task automatic settle_feedback();
    stream_full_rate = 1'b0;
    stream_half_rate = 1'b0;
    while (feedback_time.size() >= 2 && feedback_time[1] + feedback_delay_ns + 2.0 * FB_CLK_HALF_NS < $realtime) begin
      gap_cycles = 2;
      @(posedge clk);
    end
  endtask
