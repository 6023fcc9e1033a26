// Signed 12-bit value times unsigned 12-bit weight, bits 23 to 12 of the product, one cycle after the operands.
module dpd_scale12 (
  input  logic        clk,
  input  logic [17:0] digits,     // Booth digits of the signed value, from dpd_booth12
  input  logic [11:0] weight,
  output logic [11:0] scaled      // (value * weight) >>> 12, of the operands a cycle before
);

  localparam int WIDTH = 24;
  localparam int DIGITS = 6;

  // Each row is the selected multiple, inverted for a negative digit, with its top bit flipped to
  // drop the sign extension (adds 8192 at the row's weight). The sum of those offsets is taken off
  // by a constant row. Everything is modulo 2^24, which holds the product exactly.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-(8192 * 1365));

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;

    row_sum = x ^ y ^ z;
    row_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {row_carry, row_sum};
  endfunction

  // PARTIAL PRODUCTS
  logic [WIDTH-1:0] rows [DIGITS + 2];
  logic [13:0]      multiple_1;
  logic [13:0]      multiple_2;

  assign multiple_1 = {2'b00, weight};
  assign multiple_2 = {1'b0, weight, 1'b0};

  always_comb begin
    rows[DIGITS] = '0;
    rows[DIGITS + 1] = CORRECTION;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [13:0] selected;
      selected = ({14{digits[3 * digit]}} & multiple_1) | ({14{digits[3 * digit + 1]}} & multiple_2);
      selected = selected ^ {14{digits[3 * digit + 2]}};
      selected[13] = ~selected[13];
      rows[digit] = WIDTH'(selected) << (2 * digit);
      rows[DIGITS][2 * digit] = digits[3 * digit + 2];
    end
  end

  // REDUCTION
  // Eight rows to two in four levels of 3:2 compressors.
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign level1[4] = rows[6];
  assign level1[5] = rows[7];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  // CARRY-SAVE REGISTER
  // The product is registered as its two carry-save rows. Only the upper halves are kept, with the
  // carry that the lower halves pass into bit 12, so the low add is done ahead of the register.
  logic [11:0] unused_low;
  logic        low_carry;
  logic [11:0] upper_sum;
  logic [11:0] upper_carry;
  logic        carry_12;

  dpd_prefix_add #(.WIDTH(12)) u_low (
    .a         (level4[0][11:0]),
    .b         (level4[1][11:0]),
    .carry_in  (1'b0),
    .sum       (unused_low),
    .carry_out (low_carry)
  );

  always_ff @(posedge clk) begin
    upper_sum <= level4[0][23:12];
    upper_carry <= level4[1][23:12];
    carry_12 <= low_carry;
  end

  // FINAL ADD
  logic unused_carry;

  dpd_prefix_add #(.WIDTH(12)) u_add (
    .a         (upper_sum),
    .b         (upper_carry),
    .carry_in  (carry_12),
    .sum       (scaled),
    .carry_out (unused_carry)
  );

endmodule
