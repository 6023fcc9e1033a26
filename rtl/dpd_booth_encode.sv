// Radix-4 Booth digits of a signed 16-bit operand.
module dpd_booth_encode (
  input  logic [15:0] value,
  output logic [23:0] digits    // digit k at [3k +: 3] = {negative, two, one}
);

  logic [16:0] window;

  assign window = {value, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = window[2 * digit +: 3];
    assign digits[3 * digit] = bits[1] ^ bits[0];
    assign digits[3 * digit + 1] = (bits == 3'b011) || (bits == 3'b100);
    assign digits[3 * digit + 2] = bits[2];
  end

endmodule
