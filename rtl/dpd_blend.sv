// Steps the stored coefficient set of one state towards a new solution.
module dpd_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  step,
  input  logic [2:0]  state,        // state of the capture
  input  logic        coef_valid,
  input  logic [4:0]  coef_slot,
  input  logic [15:0] coef_i,
  input  logic [15:0] coef_q,
  input  logic        start,
  output logic        blend_req,
  input  logic        blend_gnt,
  output logic [7:0]  blend_addr,
  output logic        blend_we,
  output logic [31:0] blend_wdata,
  input  logic [31:0] blend_rdata,
  output logic        busy,
  output logic        done
);

  localparam int WORDS = 24;
  localparam int LAST_BEAT = 2 * WORDS + 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_GRANT,
    BURST
  } phase_t;

  phase_t      phase;
  logic [5:0]  beat;
  logic [2:0]  step_hold;
  logic [2:0]  state_hold;
  logic        issue_read;

  logic [36:0] buffer [WORDS];      // slot, Q, I
  logic [36:0] head;
  logic        buffer_shift;
  logic        buffer_clk;

  logic [4:0]  stage_valid;         // issue, rdata, difference, rounding, write
  logic [4:0]  slot_pipe [5];
  logic [31:0] new_issue;
  logic [31:0] new_rdata;
  logic [31:0] old_value;
  logic [31:0] old_diff;
  logic [31:0] old_round;
  logic signed [16:0] raw_i;
  logic signed [16:0] raw_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [16:0] delta_i;
  logic signed [16:0] delta_q;

  assign head = buffer[WORDS-1];
  assign issue_read = (phase == BURST) && !beat[0] && (beat < 6'(2 * WORDS));
  assign busy = (phase != IDLE);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // The shift comes first so the rounding add is an incrementer: (d + 2^(s-1)) >>> s equals
  // ((d >>> (s-1)) + 1) >>> 1.
  function automatic logic signed [16:0] step_round(input logic signed [16:0] d, input logic [2:0] s);
    logic signed [16:0] partial;
    logic signed [16:0] bumped;
    partial = d >>> (s - 3'd1);
    bumped = partial + 17'sd1;
    return bumped >>> 1;
  endfunction

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      beat <= '0;
      step_hold <= '0;
      state_hold <= '0;
      blend_req <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          beat <= '0;
          if (start) begin
            phase <= WAIT_GRANT;
            step_hold <= step;
            state_hold <= state;
            blend_req <= 1'b1;
          end
        end
        WAIT_GRANT: begin
          if (blend_gnt)
            phase <= BURST;
        end
        default: begin
          beat <= beat + 6'd1;
          if (beat == 6'(LAST_BEAT)) begin
            phase <= IDLE;
            blend_req <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // COEFFICIENT BUFFER
  // The solver fills it while the burst is idle and the burst drains it, so one gated shift serves
  // both. The gate replaces 888 hold multiplexers.
  assign buffer_shift = coef_valid | issue_read | ~rst_n;

  dpd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer[0] <= {coef_slot, coef_q, coef_i};
    for (int k = 1; k < WORDS; k++)
      buffer[k] <= buffer[k-1];
  end

  // PIPELINE
  // A read issued in cycle t is on the bus in t + 1 and its data in t + 2. The write follows five
  // cycles after the read, on the odd beats between the reads.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:0], issue_read};
  end

  always_ff @(posedge clk) begin
    slot_pipe[0] <= head[36:32];
    for (int k = 1; k < 5; k++)
      slot_pipe[k] <= slot_pipe[k-1];
  end

  always_ff @(posedge clk) begin
    if (issue_read)
      new_issue <= head[31:0];
    if (stage_valid[0])
      new_rdata <= new_issue;
    if (stage_valid[1])
      old_value <= blend_rdata;
  end

  // Difference
  // STEP 0 keeps the unsaturated difference, so the final add restores c_new exactly.
  assign raw_i = 17'(signed'(new_rdata[15:0])) - 17'(signed'(old_value[15:0]));
  assign raw_q = 17'(signed'(new_rdata[31:16])) - 17'(signed'(old_value[31:16]));

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      diff_i <= (step_hold == 3'd0) ? raw_i : 17'(sat16({raw_i[16], raw_i}));
      diff_q <= (step_hold == 3'd0) ? raw_q : 17'(sat16({raw_q[16], raw_q}));
      old_diff <= old_value;
    end
  end

  // Rounded step
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      delta_i <= (step_hold == 3'd0) ? diff_i : step_round(diff_i, step_hold);
      delta_q <= (step_hold == 3'd0) ? diff_q : step_round(diff_q, step_hold);
      old_round <= old_diff;
    end
  end

  // Bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_we <= 1'b0;
      blend_addr <= '0;
      blend_wdata <= '0;
    end else if (issue_read) begin
      blend_we <= 1'b0;
      blend_addr <= {state_hold, head[36:32]};
    end else if (stage_valid[4]) begin
      blend_we <= 1'b1;
      blend_addr <= {state_hold, slot_pipe[4]};
      blend_wdata <= {sat16(18'(signed'(old_round[31:16])) + 18'(delta_q)),
                      sat16(18'(signed'(old_round[15:0])) + 18'(delta_i))};
    end else begin
      blend_we <= 1'b0;
    end
  end

endmodule
