// Captures the reference and feedback windows of one learning update into the capture RAMs.
module dpd_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // actuator output
  input  logic         z_valid,
  input  logic [31:0]  z_data,
  // feedback FIFO read side
  output logic         fifo_pair,      // pop the FIFO two words at a time
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic         fifo_rst_n,
  // configuration and events
  input  logic         learn_en,
  input  logic [15:0]  cap_delay,
  input  logic [9:0]   fb_delay,
  input  logic [15:0]  fb_timeout,
  input  logic         tables_valid,
  input  logic         state_change,
  input  logic [15:0]  state_change_sample, // effective sample N of that swap
  input  logic [2:0]   current_state,
  input  logic         update_end,     // an update finished or was dropped by the solver
  input  logic         release_windows, // the sweeps have read the windows for the last time
  // capture RAM writes
  output logic         ref_we,
  output logic [7:0]   ref_addr,
  output logic [127:0] ref_wdata,
  output logic         fb_we,
  output logic [7:0]   fb_addr,
  output logic [127:0] fb_wdata,
  // result
  output logic         held,           // both windows complete, waiting for or under the sweeps
  output logic [2:0]   capture_state,
  output logic [32:0]  energy,
  output logic         abort,
  output logic         busy,
  output logic         ev_capture_start,
  output logic         ev_dropped,
  output logic         ev_aborted,
  output logic         ev_fb_timeout
);

  localparam logic [9:0] FB_WORDS = 10'd274;

  typedef enum logic [1:0] {
    C_IDLE,
    C_WAIT,
    C_CAPTURE,
    C_HELD
  } capture_t;

  capture_t    mode;
  logic        learn_en_d;
  logic        start_event;
  logic        trigger;
  logic        first_sample;
  logic        reference_done;
  logic        feedback_done;
  logic        complete;
  logic        dropped;
  logic        timed_out;
  logic        start_in_reset;   // the first sample came while the FIFO read side was in reset
  logic        sample_valid;
  logic [16:0] delay_count;
  logic [16:0] delay_load;
  logic [15:0] timer;
  logic [9:0]  ref_count;
  logic [9:0]  fb_position;      // feedback word of the window, negative while FB_DELAY is skipped

  // SAMPLE NUMBER
  // Number of the m_axis sample present this cycle, counted like the input samples from the first one
  // after rst_n.
  logic [15:0] sample_number;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_number <= '0;
    else if (z_valid)
      sample_number <= sample_number + 16'd1;
  end

  // WAIT LENGTH
  // The wait counts the m_axis samples after the event cycle. A state change pulses while its sample N
  // is still in the actuator pipeline, so its wait also covers the samples up to N and the window starts
  // at N + CAP_DELAY. A late swap names an N that has already passed, and its wait counts from the event
  // like the others. The wait takes 17 bits because CAP_DELAY plus up to 31 samples ahead passes 2^16.
  // Only the low five bits of the distance enter the sum, so it runs beside the range check, for timing.
  logic [15:0] samples_to_change;
  logic [4:0]  samples_ahead;
  logic [16:0] wait_to_change;

  assign samples_to_change = state_change_sample - sample_number - 16'(z_valid);
  assign samples_ahead = state_change_sample[4:0] - sample_number[4:0] - 5'(z_valid);
  assign wait_to_change = 17'(cap_delay) + 17'(samples_ahead);
  assign delay_load = (state_change && samples_to_change[15:5] == '0) ? wait_to_change : 17'(cap_delay);

  // TRIGGER
  // No capture starts before the first table set is live. An event during the wait restarts it, and a state
  // change drops or aborts whatever it finds past that point. The wait counts every output sample, also
  // while the FIFO is in reset. A window whose first sample comes during that reset still starts and is
  // dropped in the next cycle, because the register file closes its newest open capture on each drop.
  assign start_event = state_change | update_end | (learn_en & ~learn_en_d);
  assign trigger = learn_en & tables_valid & start_event;
  assign reference_done = ref_count[9];
  assign feedback_done = (fb_position == FB_WORDS);
  assign complete = reference_done & feedback_done & ~sample_valid;
  assign first_sample = (mode == C_WAIT) && learn_en && !start_event && z_valid && (delay_count == '0);
  assign dropped = (mode == C_CAPTURE) && (state_change || !fifo_rst_n || start_in_reset);
  assign timed_out = (mode == C_CAPTURE) && !dropped && !complete && (timer >= fb_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= C_IDLE;
      learn_en_d <= 1'b0;
      delay_count <= '0;
      start_in_reset <= 1'b0;
      capture_state <= '0;
      abort <= 1'b0;
      ev_capture_start <= 1'b0;
      ev_dropped <= 1'b0;
      ev_aborted <= 1'b0;
      ev_fb_timeout <= 1'b0;
    end else begin
      learn_en_d <= learn_en;
      start_in_reset <= first_sample && !fifo_rst_n;
      abort <= 1'b0;
      ev_capture_start <= first_sample;
      ev_dropped <= dropped;
      ev_aborted <= 1'b0;
      ev_fb_timeout <= timed_out;
      case (mode)
        C_IDLE: begin
          if (trigger) begin
            mode <= C_WAIT;
            delay_count <= delay_load;
          end
        end
        C_WAIT: begin
          if (!learn_en) begin
            mode <= C_IDLE;
          end else if (start_event) begin
            delay_count <= delay_load;
          end else if (z_valid) begin
            if (delay_count == '0) begin
              mode <= C_CAPTURE;
              capture_state <= current_state;
            end else begin
              delay_count <= delay_count - 17'd1;
            end
          end
        end
        C_CAPTURE: begin
          if ((dropped || timed_out) && learn_en) begin
            mode <= C_WAIT;
            delay_count <= delay_load;
          end else if (dropped || timed_out) begin
            mode <= C_IDLE;
          end else if (complete) begin
            mode <= C_HELD;
          end
        end
        default: begin
          if (state_change && learn_en) begin
            mode <= C_WAIT;
            delay_count <= delay_load;
          end else if (release_windows || state_change) begin
            mode <= C_IDLE;
          end
          if (state_change && !release_windows) begin
            abort <= 1'b1;
            ev_aborted <= 1'b1;
          end
        end
      endcase
    end
  end

  assign held = (mode == C_HELD);
  assign busy = (mode == C_CAPTURE) || (mode == C_HELD);

  // WINDOW COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_count <= '0;
      fb_position <= '0;
      timer <= '0;
    end else if (first_sample) begin
      ref_count <= 10'd1;
      fb_position <= -10'(fb_delay[9:1]);
      timer <= 16'd1;
    end else if (mode == C_CAPTURE) begin
      if (z_valid && !reference_done)
        ref_count <= ref_count + 10'd1;
      if (fifo_valid && !feedback_done)
        fb_position <= fb_position + (fifo_pair ? 10'd2 : 10'd1);
      if (timer != 16'hffff)
        timer <= timer + 16'd1;
    end
  end

  // CAPTURE DATAPATH
  // Clocked only while a capture waits or runs; the energy then holds for the sweeps. It sums 512 terms
  // of at most 2^23, so 33 bits hold it. The 12-bit sample, its squares and the sum take one register
  // each. The last square is added at the edge that raises held, and the clock still runs for it
  // because the mode is C_CAPTURE until then. A first sample flushes what a dropped window left in
  // flight.
  logic        capture_clk;
  logic        take_reference;
  logic        take_feedback;
  logic [31:0] pack [3];
  logic        square_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [22:0] square_i;
  logic [22:0] square_q;
  logic [1:0]  ref_slot;

  dpd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((mode == C_WAIT) || (mode == C_CAPTURE) || !rst_n),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  assign take_reference = first_sample || ((mode == C_CAPTURE) && z_valid && !reference_done);
  assign fifo_pair = (mode == C_CAPTURE) && !feedback_done && !fb_position[9];
  assign take_feedback = fifo_pair && fifo_valid;
  assign ref_slot = first_sample ? 2'd0 : ref_count[1:0];

  function automatic logic [22:0] square(input logic signed [11:0] value);
    logic signed [23:0] product;
    product = value * value;
    return product[22:0];
  endfunction

  always_ff @(posedge capture_clk) begin
    if (take_reference) begin
      case (ref_slot)
        2'd0:    pack[0] <= z_data;
        2'd1:    pack[1] <= z_data;
        2'd2:    pack[2] <= z_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      square_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      square_i <= '0;
      square_q <= '0;
      energy <= '0;
    end else begin
      sample_valid <= take_reference;
      square_valid <= sample_valid && !first_sample;
      if (take_reference) begin
        sample_i <= z_data[15:4];
        sample_q <= z_data[31:20];
      end
      if (sample_valid) begin
        square_i <= square(sample_i);
        square_q <= square(sample_q);
      end
      if (first_sample)
        energy <= '0;
      else if (square_valid)
        energy <= energy + 33'(square_i) + 33'(square_q);
    end
  end

  // RAM WRITES
  // Four reference samples make one 128-bit word. The FIFO hands over the feedback in pairs of words
  // once the window has started, so they go straight to the RAM.
  assign ref_we = take_reference && (ref_slot == 2'd3);
  assign ref_addr = ref_count[9:2];
  assign ref_wdata = {z_data, pack[2], pack[1], pack[0]};
  assign fb_we = take_feedback;
  assign fb_addr = fb_position[8:1];
  assign fb_wdata = fifo_data;

endmodule
