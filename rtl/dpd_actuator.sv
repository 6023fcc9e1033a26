// Actuator pipeline: input register, magnitude index, tap multipliers, tap sum and output rounding.
module dpd_actuator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        index_valid,    // a valid sample is at the address stage (register 4)
  output logic [6:0]  index,
  output logic [15:0] index_number,   // number of the sample in register 4
  output logic [15:0] addr_count,
  input  logic [50:0] gain_i,         // summed gains of taps 0 to 2 (register 6), 17 bits each
  input  logic [50:0] gain_q
);

  // INPUT REGISTER
  logic [31:0] x_0;
  logic        valid_0;

  assign s_axis_tready = rst_n;

  always_ff @(posedge clk) begin
    x_0 <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= s_axis_tvalid;
    end
  end

  // MAGNITUDE INDEX
  dpd_index u_index (
    .clk      (clk),
    .sample_i (x_0[15:0]),
    .sample_q (x_0[31:16]),
    .index    (index)
  );

  // SAMPLE AND VALID DELAY LINES
  // Registers 1 to 5 run in step with the index and the bank read.
  logic [31:0] x_delay [1:5];
  logic [5:1]  valid_delay;

  always_ff @(posedge clk) begin
    x_delay[1] <= x_0;
    for (int stage = 2; stage <= 5; stage++) begin
      x_delay[stage] <= x_delay[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[4:1], valid_0};
    end
  end

  assign index_valid = valid_delay[4];

  // SAMPLE NUMBERING
  // Samples are numbered as they enter register 4. addr_count is the number of the next valid
  // sample to arrive there, one more than index_number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_number <= 16'hffff;
      addr_count <= 16'd0;
    end else if (valid_delay[3]) begin
      index_number <= index_number + 16'd1;
      addr_count <= addr_count + 16'd1;
    end
  end

  // SAMPLE HISTORY
  // x(n), x(n-1), x(n-2) beside the summed gains, kept as Booth digits for the multipliers. They
  // shift only with valid samples and reset to zero, whose digits are all zero.
  logic [23:0] digits_i;
  logic [23:0] digits_q;
  logic [71:0] tap_digits_i;            // tap m at [24m +: 24]
  logic [71:0] tap_digits_q;
  logic        valid_6;

  dpd_booth_encode u_encode_i (
    .value  (x_delay[5][15:0]),
    .digits (digits_i)
  );

  dpd_booth_encode u_encode_q (
    .value  (x_delay[5][31:16]),
    .digits (digits_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_digits_i <= '0;
      tap_digits_q <= '0;
    end else if (valid_delay[5]) begin
      tap_digits_i <= {tap_digits_i[47:0], digits_i};
      tap_digits_q <= {tap_digits_q[47:0], digits_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_delay[5];
    end
  end

  // TAP MULTIPLIERS AND TAP SUM
  // Registers 7 and 8 are inside the multiplier, whose result stays in carry-save form with the
  // rounding constant 2^13 already added.
  logic [35:0] save_sum_i;
  logic [35:0] save_carry_i;
  logic [35:0] save_sum_q;
  logic [35:0] save_carry_q;
  logic [8:7]  valid_multiply;

  dpd_cmul #(.BIAS(36'd8192)) u_cmul (
    .clk     (clk),
    .x_i     (tap_digits_i),
    .x_q     (tap_digits_q),
    .g_i     (gain_i),
    .g_q     (gain_q),
    .sum_i   (save_sum_i),
    .carry_i (save_carry_i),
    .sum_q   (save_sum_q),
    .carry_q (save_carry_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_multiply <= '0;
    end else begin
      valid_multiply <= {valid_multiply[7], valid_6};
    end
  end

  // ROUNDING
  // acc + 2^13 is split over registers 9 and 10: the low 18 bits are added here, and the high
  // rows wait with the carry out of bit 17. Only bits 35 to 14 of the result are used.
  logic [18:0] low_i;
  logic [18:0] low_q;
  logic [3:0]  low_bits_i;
  logic [3:0]  low_bits_q;
  logic        low_carry_i;
  logic        low_carry_q;
  logic [17:0] high_sum_i;
  logic [17:0] high_carry_i;
  logic [17:0] high_sum_q;
  logic [17:0] high_carry_q;
  logic        valid_9;

  assign low_i = {1'b0, save_sum_i[17:0]} + {1'b0, save_carry_i[17:0]};
  assign low_q = {1'b0, save_sum_q[17:0]} + {1'b0, save_carry_q[17:0]};

  always_ff @(posedge clk) begin
    low_bits_i <= low_i[17:14];
    low_bits_q <= low_q[17:14];
    low_carry_i <= low_i[18];
    low_carry_q <= low_q[18];
    high_sum_i <= save_sum_i[35:18];
    high_carry_i <= save_carry_i[35:18];
    high_sum_q <= save_sum_q[35:18];
    high_carry_q <= save_carry_q[35:18];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_multiply[8];
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[21]}}) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [17:0] high_i;
  logic [17:0] high_q;

  logic        unused_i;
  logic        unused_q;

  dpd_prefix_add #(.WIDTH(18)) u_high_i (
    .a         (high_sum_i),
    .b         (high_carry_i),
    .carry_in  (low_carry_i),
    .sum       (high_i),
    .carry_out (unused_i)
  );

  dpd_prefix_add #(.WIDTH(18)) u_high_q (
    .a         (high_sum_q),
    .b         (high_carry_q),
    .carry_in  (low_carry_q),
    .sum       (high_q),
    .carry_out (unused_q)
  );

  logic [31:0] y_10;
  logic        valid_10;

  always_ff @(posedge clk) begin
    y_10 <= {saturate({high_q, low_bits_q}), saturate({high_i, low_bits_i})};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    m_axis_tdata <= y_10;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_10;
    end
  end

endmodule
