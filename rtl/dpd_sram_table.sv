// Table bank RAM wrapper around the fakeram7_128x64 macro, behind a clock gate.
// The macro's Liberty charges its internal power on every edge of its clock pin, whatever
// ce_in does, so the gate passes only the edges of the cycles that enable the RAM. A cycle
// with ce_in low does nothing in the RAM either way, so the function is unchanged. The gate
// is held open while the domain is in reset and, by its test enable, during scan shift.
module dpd_sram_table (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic ram_clk;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (ram_clk),
    .ce_in   (ce_in)
  );

endmodule
