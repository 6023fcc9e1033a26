// Radix-4 Booth digits of a signed 12-bit operand.
module dpd_booth12 (
  input  logic [11:0] value,
  output logic [17:0] digits    // digit k at [3k +: 3] = {negative, two, one}
);

  logic [12:0] window;

  assign window = {value, 1'b0};

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = window[2 * digit +: 3];
    assign digits[3 * digit] = bits[1] ^ bits[0];
    assign digits[3 * digit + 1] = (bits == 3'b011) || (bits == 3'b100);
    assign digits[3 * digit + 2] = bits[2];
  end

endmodule
