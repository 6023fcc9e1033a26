// Steps the stored coefficient set of one state towards a new solution.
module dpd_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  step,
  input  logic [2:0]  state,        // state of the capture, held for the whole update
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

  localparam logic [4:0] LAST_SLOT = 5'd23;

  // Solver output waits in scratch words of the coefficient RAM: slot 8m + q goes to state m, tap 3,
  // word q, and no state uses tap 3.
  function automatic logic [7:0] scratch_address(input logic [4:0] slot);
    return {1'b0, slot[4:3], 2'd3, slot[2:0]};
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // SCRATCH WRITES
  // Each coefficient is written once the port is granted. The builder holds the RAM for at most 24
  // reads and an APB access for two cycles, so a coefficient waits at most 26 cycles. The solver
  // spaces them at least 36 cycles apart, so one waiting word is enough, and outside the burst the
  // work register holds it.
  logic        scratch_pending;
  logic [4:0]  scratch_slot;
  logic        scratch_write;

  // BURST
  // Three accesses per coefficient k, in groups g = 0..24: read the scratch word of k = g, read its old
  // word, then write the blended k = g - 1. Group 24 only writes. Once granted, the port stays with the
  // burst while the request is high, so the accesses follow each other without a gap.
  logic        burst;
  logic [4:0]  group;
  logic [1:0]  beat;            // access within the group
  logic        copy_new;        // STEP 0
  logic [2:0]  shift_hold;      // STEP - 1
  logic        burst_access;
  logic        last_access;

  assign scratch_write = scratch_pending && blend_gnt;
  assign burst_access = burst && !scratch_pending && blend_gnt;
  assign last_access = burst_access && (group == LAST_SLOT + 5'd1) && (beat == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_pending <= 1'b0;
      scratch_slot <= '0;
      burst <= 1'b0;
      group <= '0;
      beat <= '0;
      copy_new <= 1'b0;
      shift_hold <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (coef_valid) begin
        scratch_pending <= 1'b1;
        scratch_slot <= coef_slot;
      end else if (scratch_write) begin
        scratch_pending <= 1'b0;
      end

      if (start) begin
        burst <= 1'b1;
        group <= '0;
        beat <= '0;
        copy_new <= (step == 3'd0);
        shift_hold <= step - 3'd1;
      end else if (burst_access) begin
        if (beat == 2'd2) begin
          beat <= '0;
          group <= group + 5'd1;
        end else begin
          beat <= beat + 2'd1;
        end
        if (last_access) begin
          burst <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // PORT
  always_comb begin
    blend_req = scratch_pending || burst;
    blend_we = 1'b0;
    blend_addr = {state, group};
    if (scratch_pending) begin
      blend_we = 1'b1;
      blend_addr = scratch_address(scratch_slot);
    end else if (beat == 2'd0) begin
      blend_addr = scratch_address(group);
    end else if (beat == 2'd2) begin
      blend_we = (group != '0);
      blend_addr = {state, group - 5'd1};
    end
  end

  assign busy = blend_req;

  // DATAPATH
  // Group k reads the new word of k in beat 0 and the old word in beat 1; both are registered as they
  // arrive. Group k + 1 registers the saturated and shifted difference p = d >>> (STEP - 1) in beat 0
  // and the blended word in beat 1, and beat 2 writes that register. The rounded step is folded into
  // one add, because c + ((p + 1) >>> 1) equals (2c + p + 1) >>> 1.
  logic [31:0]        new_value;
  logic [31:0]        old_value;
  logic signed [16:0] work_i;       // scratch word, then p (the raw difference for STEP 0)
  logic signed [16:0] work_q;
  logic [31:0]        blended;
  logic               read_new;
  logic               read_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_new <= 1'b0;
      read_old <= 1'b0;
    end else begin
      read_new <= burst_access && (beat == 2'd0) && (group != LAST_SLOT + 5'd1);
      read_old <= burst_access && (beat == 2'd1) && (group != LAST_SLOT + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_new)
      new_value <= blend_rdata;
    if (read_old)
      old_value <= blend_rdata;
  end

  function automatic logic signed [16:0] difference(input logic [15:0] new_word, input logic [15:0] old_word);
    logic signed [16:0] raw;
    raw = 17'(signed'(new_word)) - 17'(signed'(old_word));
    if (copy_new)
      return raw;
    return 17'(sat16({raw[16], raw})) >>> shift_hold;
  endfunction

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      work_i <= 17'(signed'(coef_i));
      work_q <= 17'(signed'(coef_q));
    end else if (burst_access && beat == 2'd0 && group != '0) begin
      work_i <= difference(new_value[15:0], old_value[15:0]);
      work_q <= difference(new_value[31:16], old_value[31:16]);
    end
  end

  // STEP 0 copies c_new, which new_value still holds in beat 1.
  function automatic logic [15:0] blend_one(input logic signed [16:0] partial, input logic [15:0] old_word,
                                            input logic [15:0] new_word);
    logic signed [17:0] doubled_sum;
    if (copy_new)
      return new_word;
    doubled_sum = 18'(signed'({old_word, 1'b1})) + 18'(partial);
    return sat16({doubled_sum[17], doubled_sum[17:1]});
  endfunction

  always_ff @(posedge clk) begin
    if (burst_access && beat == 2'd1 && group != '0) begin
      blended <= {blend_one(work_q, old_value[31:16], new_value[31:16]),
                  blend_one(work_i, old_value[15:0], new_value[15:0])};
    end
  end

  assign blend_wdata = scratch_pending ? {work_q[15:0], work_i[15:0]} : blended;

endmodule
