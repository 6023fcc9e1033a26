module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;

  // An unknown enable is taken as a closed gate. The kit's model passes 0 to X edges,
  // which a flop takes as rising, so a register behind a gate that is not forced open
  // during reset would be reset in simulation and not in silicon.
  assign GCLK = CLK & (enable_latched === 1'b1);
endmodule

module TIEHIx1_ASAP7_75t_L (H);
  output H;

  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (L);
  output L;

  assign L = 1'b0;
endmodule
