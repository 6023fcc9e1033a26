// Two-stage complex multiplier of a 16-bit sample by a 17-bit gain.
module dpd_cmul (
  input  logic        clk,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [16:0] g_i,
  input  logic [16:0] g_q,
  output logic [33:0] p_i,    // registered two edges after the operands
  output logic [33:0] p_q
);

  // PARTIAL PRODUCTS
  // The four real products stay in carry-save form across the first register, because a full
  // 16 x 17 multiply with its carry-propagate add does not fit one cycle at the slow corner.
  logic [33:0] sum_ii;
  logic [33:0] carry_ii;
  logic [33:0] sum_qq;
  logic [33:0] carry_qq;
  logic [33:0] sum_iq;
  logic [33:0] carry_iq;
  logic [33:0] sum_qi;
  logic [33:0] carry_qi;

  dpd_mul_csa #(.B_WIDTH(17), .WIDTH(34), .NEGATE(1'b0)) u_mul_ii (
    .a     (x_i),
    .b     (g_i),
    .sum   (sum_ii),
    .carry (carry_ii)
  );

  dpd_mul_csa #(.B_WIDTH(17), .WIDTH(34), .NEGATE(1'b1)) u_mul_qq (
    .a     (x_q),
    .b     (g_q),
    .sum   (sum_qq),
    .carry (carry_qq)
  );

  dpd_mul_csa #(.B_WIDTH(17), .WIDTH(34), .NEGATE(1'b0)) u_mul_iq (
    .a     (x_i),
    .b     (g_q),
    .sum   (sum_iq),
    .carry (carry_iq)
  );

  dpd_mul_csa #(.B_WIDTH(17), .WIDTH(34), .NEGATE(1'b0)) u_mul_qi (
    .a     (x_q),
    .b     (g_i),
    .sum   (sum_qi),
    .carry (carry_qi)
  );

  logic [33:0] partial_i [4];
  logic [33:0] partial_q [4];

  always_ff @(posedge clk) begin
    partial_i[0] <= sum_ii;
    partial_i[1] <= carry_ii;
    partial_i[2] <= sum_qq;
    partial_i[3] <= carry_qq;
    partial_q[0] <= sum_iq;
    partial_q[1] <= carry_iq;
    partial_q[2] <= sum_qi;
    partial_q[3] <= carry_qi;
  end

  // SUMS
  // re = xI gI - xQ gQ and im = xI gQ + xQ gI, both exact in 34 bits. Two 3:2 levels bring the
  // four rows to two ahead of a single carry-propagate add.
  logic [33:0] level1_sum_i;
  logic [33:0] level1_carry_i;
  logic [33:0] level2_sum_i;
  logic [33:0] level2_carry_i;
  logic [33:0] level1_sum_q;
  logic [33:0] level1_carry_q;
  logic [33:0] level2_sum_q;
  logic [33:0] level2_carry_q;

  assign level1_sum_i = partial_i[0] ^ partial_i[1] ^ partial_i[2];
  assign level1_carry_i = ((partial_i[0] & partial_i[1]) | (partial_i[0] & partial_i[2]) | (partial_i[1] & partial_i[2])) << 1;
  assign level2_sum_i = level1_sum_i ^ level1_carry_i ^ partial_i[3];
  assign level2_carry_i = ((level1_sum_i & level1_carry_i) | (level1_sum_i & partial_i[3]) | (level1_carry_i & partial_i[3])) << 1;

  assign level1_sum_q = partial_q[0] ^ partial_q[1] ^ partial_q[2];
  assign level1_carry_q = ((partial_q[0] & partial_q[1]) | (partial_q[0] & partial_q[2]) | (partial_q[1] & partial_q[2])) << 1;
  assign level2_sum_q = level1_sum_q ^ level1_carry_q ^ partial_q[3];
  assign level2_carry_q = ((level1_sum_q & level1_carry_q) | (level1_sum_q & partial_q[3]) | (level1_carry_q & partial_q[3])) << 1;

  always_ff @(posedge clk) begin
    p_i <= level2_sum_i + level2_carry_i;
    p_q <= level2_sum_q + level2_carry_q;
  end

endmodule
