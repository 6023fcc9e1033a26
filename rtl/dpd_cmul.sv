// Complex multiply of three samples by their tap gains and tap sum, in two stages, left in carry-save form.
module dpd_cmul #(
  parameter logic [35:0] BIAS = '0      // constant added to both sums
) (
  input  logic        clk,
  input  logic [71:0] x_i,              // Booth digits of the samples, tap m at [24m +: 24]
  input  logic [71:0] x_q,
  input  logic [50:0] g_i,              // tap m at [17m +: 17]
  input  logic [50:0] g_q,
  output logic [35:0] sum_i,            // sum_i + carry_i = BIAS + sum over m of Re(x_m g_m), modulo 2^36
  output logic [35:0] carry_i,          // registered two edges after the operands
  output logic [35:0] sum_q,
  output logic [35:0] carry_q
);

  localparam int TAPS = 3;

  function automatic logic [71:0] compress(
    input logic [35:0] x,
    input logic [35:0] y,
    input logic [35:0] z
  );
    logic [35:0] row_sum;
    logic [35:0] row_carry;

    row_sum = x ^ y ^ z;
    row_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {row_carry, row_sum};
  endfunction

  // PARTIAL PRODUCTS
  // re = xI gI - xQ gQ and im = xI gQ + xQ gI. Each real product leaves its Booth tree as two
  // rows, because a 16 x 17 multiply with its carry-propagate add does not fit one cycle at the
  // slow corner. The rows are 36 bits wide from the start: a carry-save pair is exact only modulo
  // its width, so it cannot be sign-extended later.
  logic [35:0]       product_sum [TAPS][4];
  logic [35:0]       product_carry [TAPS][4];
  logic [11:0][35:0] partial_i;         // row 4m + k of tap m
  logic [11:0][35:0] partial_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    dpd_mul_csa #(.B_WIDTH(17), .WIDTH(36), .NEGATE(1'b0)) u_mul_ii (
      .digits (x_i[24 * tap +: 24]),
      .b      (g_i[17 * tap +: 17]),
      .sum    (product_sum[tap][0]),
      .carry  (product_carry[tap][0])
    );

    dpd_mul_csa #(.B_WIDTH(17), .WIDTH(36), .NEGATE(1'b1)) u_mul_qq (
      .digits (x_q[24 * tap +: 24]),
      .b      (g_q[17 * tap +: 17]),
      .sum    (product_sum[tap][1]),
      .carry  (product_carry[tap][1])
    );

    dpd_mul_csa #(.B_WIDTH(17), .WIDTH(36), .NEGATE(1'b0)) u_mul_iq (
      .digits (x_i[24 * tap +: 24]),
      .b      (g_q[17 * tap +: 17]),
      .sum    (product_sum[tap][2]),
      .carry  (product_carry[tap][2])
    );

    dpd_mul_csa #(.B_WIDTH(17), .WIDTH(36), .NEGATE(1'b0)) u_mul_qi (
      .digits (x_q[24 * tap +: 24]),
      .b      (g_i[17 * tap +: 17]),
      .sum    (product_sum[tap][3]),
      .carry  (product_carry[tap][3])
    );

    always_ff @(posedge clk) begin
      partial_i[4 * tap] <= product_sum[tap][0];
      partial_i[4 * tap + 1] <= product_carry[tap][0];
      partial_i[4 * tap + 2] <= product_sum[tap][1];
      partial_i[4 * tap + 3] <= product_carry[tap][1];
      partial_q[4 * tap] <= product_sum[tap][2];
      partial_q[4 * tap + 1] <= product_carry[tap][2];
      partial_q[4 * tap + 2] <= product_sum[tap][3];
      partial_q[4 * tap + 3] <= product_carry[tap][3];
    end
  end

  // TAP SUM
  // Twelve rows and the bias per component go to two rows in five levels of 3:2 compressors.
  // 36 bits hold the exact sum.
  function automatic logic [71:0] reduce(input logic [11:0][35:0] rows);
    logic [8:0][35:0] level1;
    logic [5:0][35:0] level2;
    logic [3:0][35:0] level3;
    logic [2:0][35:0] level4;

    for (int group = 0; group < 4; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1],
                                                            rows[3 * group + 2]);
    end
    level1[8] = BIAS;

    for (int group = 0; group < 3; group++) begin
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1],
                                                            level1[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1],
                                                            level2[3 * group + 2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    return compress(level4[0], level4[1], level4[2]);
  endfunction

  always_ff @(posedge clk) begin
    {carry_i, sum_i} <= reduce(partial_i);
    {carry_q, sum_q} <= reduce(partial_q);
  end

endmodule
