// Radix-4 Booth product of a signed 16-bit operand, left in carry-save form.
module dpd_mul_csa #(
  parameter int B_WIDTH = 17,
  parameter int WIDTH = 34,
  parameter bit NEGATE = 1'b0             // produce -a * b
) (
  input  logic [23:0]        digits,      // Booth digits of a, from dpd_booth_encode
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,         // sum + carry = (+/-) a * b modulo 2^WIDTH
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = 8;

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
  // A negative digit adds the inverted multiple, and its +1 goes into a separate row. A zero digit
  // marked negative gives all ones plus one, which is zero as it should be.
  logic signed [B_WIDTH-1:0] b_signed;
  logic [WIDTH-1:0]          multiple_1;
  logic [WIDTH-1:0]          multiple_2;
  logic [WIDTH-1:0]          rows [DIGITS + 1];

  assign b_signed = b;
  assign multiple_1 = WIDTH'(b_signed);
  assign multiple_2 = multiple_1 << 1;

  always_comb begin
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic             one;
      logic             two;
      logic             negative;
      logic [WIDTH-1:0] selected;

      one = digits[3 * digit];
      two = digits[3 * digit + 1];
      negative = digits[3 * digit + 2] ^ NEGATE;
      selected = ({WIDTH{one}} & multiple_1) | ({WIDTH{two}} & multiple_2);
      rows[digit] = (selected ^ {WIDTH{negative}}) << (2 * digit);
      rows[DIGITS][2 * digit] = negative;
    end
  end

  // REDUCTION
  // Nine rows to two in four levels of 3:2 compressors.
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {carry, sum} = compress(level3[0], level3[1], level2[3]);

endmodule
