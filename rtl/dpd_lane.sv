// One learning lane: a 12-bit complex multiply-accumulate into 40-bit accumulators.
module dpd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic        op_conj,
  input  logic        op_shift11,
  input  logic        op_negate,
  input  logic [11:0] a_i,
  input  logic [11:0] a_q,
  input  logic [11:0] b_i,
  input  logic [11:0] b_q,
  output logic [39:0] acc_i,
  output logic [39:0] acc_q
);

  // OPERANDS
  // The multiplier a is registered as Booth digits with the product signs already in their negative
  // bits: the I digits carry the negate, the Q digits the sign of the real part's Q product. The
  // imaginary part's Q product has the opposite sign, so its pair inverts those bits again. Flipping
  // the digit signs keeps a conjugated high half of -2048 exact.
  logic               valid_0;
  logic               clear_0;
  logic               shift_0;
  logic [17:0]        booth_i;
  logic [17:0]        booth_q;
  logic [17:0]        digits_i;
  logic [17:0]        digits_q;
  logic signed [11:0] b_i_0;
  logic signed [11:0] b_q_0;

  dpd_booth12 u_digits_i (
    .value  (a_i),
    .digits (booth_i)
  );

  dpd_booth12 u_digits_q (
    .value  (a_q),
    .digits (booth_q)
  );

  function automatic logic [17:0] signed_digits(input logic [17:0] digits, input logic sign);
    logic [17:0] result;
    result = digits;
    for (int digit = 0; digit < 6; digit++)
      result[3 * digit + 2] = digits[3 * digit + 2] ^ sign;
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_0 <= 1'b0;
    else
      valid_0 <= op_valid;
  end

  always_ff @(posedge clk) begin
    clear_0 <= op_clear;
    shift_0 <= op_shift11;
    digits_i <= signed_digits(booth_i, op_negate);
    digits_q <= signed_digits(booth_q, op_negate ^ ~op_conj);
    b_i_0 <= b_i;
    b_q_0 <= b_q;
  end

  // PRODUCTS
  // Each component is formed as one signed sum of two Booth products, left in carry-save form.
  // Every row is made non-negative by flipping its top bit, which adds the constant OFFSET to the
  // pair, so sum + carry is exact in 25 bits and the offset is taken off in the next stage.
  localparam int PAIR = 25;
  localparam logic [PAIR-1:0] OFFSET = PAIR'(2 * 8192 * 1365);

  logic               valid_1;
  logic               clear_re_1;
  logic               keep_im_1;
  logic [39:0]        save_re;
  logic [39:0]        carry_re;
  logic [39:0]        save_im;
  logic [39:0]        carry_im;
  logic [PAIR-1:0]    pair_re [2];
  logic [PAIR-1:0]    pair_im [2];

  dpd_lane_pair u_pair_re (
    .digits_x (digits_i),
    .b_x      (b_i_0),
    .negate_x (1'b0),
    .digits_y (digits_q),
    .b_y      (b_q_0),
    .negate_y (1'b0),
    .sum      (pair_re[0]),
    .carry    (pair_re[1])
  );

  dpd_lane_pair u_pair_im (
    .digits_x (digits_i),
    .b_x      (b_q_0),
    .negate_x (1'b0),
    .digits_y (digits_q),
    .b_y      (b_i_0),
    .negate_y (1'b1),
    .sum      (pair_im[0]),
    .carry    (pair_im[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= valid_0;
  end

  // The shift is applied before the register to keep its select off the accumulate path, and so is
  // the offset correction, one 3:2 level against a constant. The clear is held twice, once inverted,
  // so that each copy drives one component only.
  localparam logic [39:0] CORRECTION = 40'(-(40'(OFFSET)));
  localparam logic [39:0] CORRECTION_SHIFTED = 40'(-(40'(OFFSET) << 11));

  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    logic [39:0] row_sum;
    logic [39:0] row_carry;
    row_sum = x ^ y ^ z;
    row_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {row_carry, row_sum};
  endfunction

  function automatic logic [79:0] corrected(input logic [PAIR-1:0] sum, input logic [PAIR-1:0] carry,
                                            input logic shift);
    logic [39:0] sum_row;
    logic [39:0] carry_row;
    sum_row = shift ? 40'(sum) << 11 : 40'(sum);
    carry_row = shift ? 40'(carry) << 11 : 40'(carry);
    return compress(sum_row, carry_row, shift ? CORRECTION_SHIFTED : CORRECTION);
  endfunction

  always_ff @(posedge clk) begin
    clear_re_1 <= clear_0;
    keep_im_1 <= !clear_0;
    {carry_re, save_re} <= corrected(pair_re[0], pair_re[1], shift_0);
    {carry_im, save_im} <= corrected(pair_im[0], pair_im[1], shift_0);
  end

  // ACCUMULATE
  // Three rows per component: the accumulator and the two corrected product rows, compressed to two
  // and added by one prefix adder.
  logic [39:0] base_re;
  logic [39:0] base_im;
  logic [39:0] level_re [2];
  logic [39:0] level_im [2];
  logic [39:0] total_re;
  logic [39:0] total_im;
  logic        unused_re;
  logic        unused_im;

  assign base_re = clear_re_1 ? '0 : acc_i;
  assign base_im = keep_im_1 ? acc_q : '0;

  assign {level_re[1], level_re[0]} = compress(base_re, save_re, carry_re);
  assign {level_im[1], level_im[0]} = compress(base_im, save_im, carry_im);

  dpd_prefix_add #(.WIDTH(40)) u_add_re (
    .a         (level_re[0]),
    .b         (level_re[1]),
    .carry_in  (1'b0),
    .sum       (total_re),
    .carry_out (unused_re)
  );

  dpd_prefix_add #(.WIDTH(40)) u_add_im (
    .a         (level_im[0]),
    .b         (level_im[1]),
    .carry_in  (1'b0),
    .sum       (total_im),
    .carry_out (unused_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (valid_1) begin
      acc_i <= total_re;
      acc_q <= total_im;
    end
  end

endmodule
