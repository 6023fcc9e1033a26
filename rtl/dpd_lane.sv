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
  logic               valid_0;
  logic               clear_0;
  logic               conj_0;
  logic               shift_0;
  logic               negate_0;
  logic signed [11:0] a_i_0;
  logic signed [11:0] a_q_0;
  logic signed [11:0] b_i_0;
  logic signed [11:0] b_q_0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_0 <= 1'b0;
    else
      valid_0 <= op_valid;
  end

  always_ff @(posedge clk) begin
    clear_0 <= op_clear;
    conj_0 <= op_conj;
    shift_0 <= op_shift11;
    negate_0 <= op_negate;
    a_i_0 <= a_i;
    a_q_0 <= a_q;
    b_i_0 <= b_i;
    b_q_0 <= b_q;
  end

  // PRODUCTS
  logic               valid_1;
  logic               clear_1;
  logic               conj_1;
  logic               shift_1;
  logic               negate_1;
  logic signed [23:0] prod_ii;
  logic signed [23:0] prod_qq;
  logic signed [23:0] prod_iq;
  logic signed [23:0] prod_qi;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= valid_0;
  end

  always_ff @(posedge clk) begin
    clear_1 <= clear_0;
    conj_1 <= conj_0;
    shift_1 <= shift_0;
    negate_1 <= negate_0;
    prod_ii <= a_i_0 * b_i_0;
    prod_qq <= a_q_0 * b_q_0;
    prod_iq <= a_i_0 * b_q_0;
    prod_qi <= a_q_0 * b_i_0;
  end

  // ACCUMULATE
  // Both signs become inversions plus carry-ins, so each component is one three-operand sum.
  // The conjugate flips the sign of the a_q products.
  logic        sign_ii;
  logic        sign_qq;
  logic        sign_iq;
  logic        sign_qi;
  logic [39:0] term_ii;
  logic [39:0] term_qq;
  logic [39:0] term_iq;
  logic [39:0] term_qi;
  logic [39:0] base_re;
  logic [39:0] base_im;

  function automatic logic [39:0] scaled(input logic signed [23:0] product, input logic shift, input logic sign);
    logic [39:0] wide;
    wide = 40'(product);
    if (shift)
      wide = wide << 11;
    return wide ^ {40{sign}};
  endfunction

  always_comb begin
    sign_ii = negate_1;
    sign_qq = negate_1 ^ ~conj_1;
    sign_iq = negate_1;
    sign_qi = negate_1 ^ conj_1;
    term_ii = scaled(prod_ii, shift_1, sign_ii);
    term_qq = scaled(prod_qq, shift_1, sign_qq);
    term_iq = scaled(prod_iq, shift_1, sign_iq);
    term_qi = scaled(prod_qi, shift_1, sign_qi);
    base_re = clear_1 ? '0 : acc_i;
    base_im = clear_1 ? '0 : acc_q;
  end

  // Carry-save step, then one carry-propagate add per component. The first sign enters as the
  // free carry bit, the second as the carry into the low end of the adder.
  logic [39:0] save_re;
  logic [39:0] carry_re;
  logic [39:0] save_im;
  logic [39:0] carry_im;
  logic [40:0] total_re;
  logic [40:0] total_im;

  always_comb begin
    save_re = base_re ^ term_ii ^ term_qq;
    carry_re = {(base_re[38:0] & term_ii[38:0]) | (base_re[38:0] & term_qq[38:0]) | (term_ii[38:0] & term_qq[38:0]), sign_ii};
    save_im = base_im ^ term_iq ^ term_qi;
    carry_im = {(base_im[38:0] & term_iq[38:0]) | (base_im[38:0] & term_qi[38:0]) | (term_iq[38:0] & term_qi[38:0]), sign_iq};
    total_re = {save_re, sign_qq} + {carry_re, sign_qq};
    total_im = {save_im, sign_qi} + {carry_im, sign_qi};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (valid_1) begin
      acc_i <= total_re[40:1];
      acc_q <= total_im[40:1];
    end
  end

endmodule
