// Signed sum of two 12 x 12 Booth products in carry-save form, offset to stay non-negative.
module dpd_lane_pair (
  input  logic [17:0] digits_x,     // Booth digits of the first multiplier
  input  logic [11:0] b_x,
  input  logic        negate_x,
  input  logic [17:0] digits_y,
  input  logic [11:0] b_y,
  input  logic        negate_y,
  output logic [24:0] sum,          // sum + carry = (+/-) x * b_x (+/-) y * b_y + 2 * 8192 * 1365
  output logic [24:0] carry
);

  localparam int WIDTH = 25;
  localparam int DIGITS = 6;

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
  // A row is the selected multiple, inverted for a negative digit, as a 14-bit signed value with its
  // top bit flipped (value + 8192). The +1 of each negative digit goes into the last row, where the
  // two products' ones at the same weight are added into two bits.
  logic [WIDTH-1:0] rows [2 * DIGITS + 1];

  function automatic logic [WIDTH-1:0] booth_row(input logic [2:0] digit, input logic [11:0] b, input logic negate, input int position);
    logic signed [13:0] multiple;
    logic [13:0]        selected;
    multiple = 14'(signed'(b));
    selected = ({14{digit[0]}} & multiple) | ({14{digit[1]}} & (multiple << 1));
    selected = selected ^ {14{digit[2] ^ negate}};
    selected[13] = ~selected[13];
    return WIDTH'(selected) << (2 * position);
  endfunction

  always_comb begin
    rows[2 * DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic one_x;
      logic one_y;
      rows[digit] = booth_row(digits_x[3 * digit +: 3], b_x, negate_x, digit);
      rows[DIGITS + digit] = booth_row(digits_y[3 * digit +: 3], b_y, negate_y, digit);
      one_x = digits_x[3 * digit + 2] ^ negate_x;
      one_y = digits_y[3 * digit + 2] ^ negate_y;
      rows[2 * DIGITS][2 * digit] = one_x ^ one_y;
      rows[2 * DIGITS][2 * digit + 1] = one_x & one_y;
    end
  end

  // REDUCTION
  // Thirteen rows to two in five levels of 3:2 compressors.
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign level1[8] = rows[12];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign {carry, sum} = compress(level4[0], level4[1], level4[2]);

endmodule
