  // CYCLE COUNT
  longint clk_cycle = 0;

  // INPUT SOURCE
  // Samples are offered on 98,304 of every 106,250 clk cycles (983.04 of 1,062.5 MHz).
  localparam int RATE_STEP = 98304;
  localparam int RATE_PERIOD = 106250;

  typedef enum int {SOURCE_POOL, SOURCE_TONE} source_kind_t;

  bit          stream_enable = 1'b0;
  bit          stream_full_rate = 1'b0;  // a sample every cycle
  bit          stream_random = 1'b0;     // irregular bubbles, about 40%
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
  // Samples in flight are lost, and ready must fall without waiting for a clock edge.
  longint reset_fall_cycle = -100;

  always @(negedge rst_n) begin
    reset_fall_cycle = clk_cycle;
    core_epoch++;
    sample_number = 0;
    foreach (flight_lost[k]) flight_lost[k] = 1'b1;
    #0.05;
    if (!rst_n && s_axis_tready !== 1'b0) fail("s_axis_tready still high 50 ps after rst_n fell");
  end

  int rst_high_edges = 0;

  always @(posedge clk) begin
    bit accepted;
    clk_cycle++;

    // ready: low in reset and for two edges after the release, which test mode skips
    if (!rst_n) begin
      rst_high_edges = 0;
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high while rst_n is low");
    end else if (test_mode) begin
      rst_high_edges++;
      if (s_axis_tready !== 1'b1) fail("s_axis_tready low after rst_n rose in test mode");
    end else begin
      rst_high_edges++;
      if (rst_high_edges <= 2 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high at edge %0d after rst_n rose", rst_high_edges));
      if (rst_high_edges > 2 && s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready low at edge %0d after rst_n rose", rst_high_edges));
    end
    if (^{m_axis_tvalid, s_axis_tready} === 1'bx && rst_high_edges > 2)
      fail("m_axis_tvalid or s_axis_tready unknown after reset");

    // accepted sample
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      flight_cycle.push_back(clk_cycle);
      flight_data.push_back(s_axis_tdata);
      flight_number.push_back(sample_number);
      flight_epoch.push_back(core_epoch);
      flight_lost.push_back(1'b0);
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

    // output sample; the value seen at the first edge is the power-up state
    if (clk_cycle <= 1) begin
    end else if (m_axis_tvalid === 1'b1) begin
      int latency;
      if (flight_cycle.size() == 0) begin
        fail($sformatf("m_axis_tvalid with no sample in flight (data 0x%08h)", m_axis_tdata));
      end else begin
        latency = int'(clk_cycle - flight_cycle[0]);
        if (flight_lost[0] && clk_cycle > reset_fall_cycle + 1)
          fail($sformatf("sample %0d left m_axis after rst_n fell", flight_number[0]));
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
    end else if (m_axis_tvalid !== 1'b0 && rst_high_edges > 2) begin
      fail("m_axis_tvalid unknown");
    end else if (flight_cycle.size() != 0 && !flight_lost[0] && clk_cycle - flight_cycle[0] >= 12) begin
      fail($sformatf("sample %0d accepted in cycle %0d did not leave after 12 cycles", flight_number[0],
                     flight_cycle[0]));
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

  task automatic rffe_send(input int state, input int sample);
    @(posedge clk);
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
