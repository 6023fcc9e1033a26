// Revision byte of the ID register, one pair of tie cells a bit, so that a metal change can set it.
module dpd_revision #(
  parameter logic [7:0] VALUE = 8'h31
) (
  output logic [7:0] revision
);

  // Both cells of every pair are kept: the open one is the other value of the bit, and a
  // metal-only change moves the bit's net onto it.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
