// Reset synchronizer whose output asserts and releases on clock edges only.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // ASYNCHRONOUS STAGES
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // RETIMING STAGES
  // stage2 clears at any moment, so it is taken through two plain flops before anything uses it.
  // Otherwise the assertion would reach running flops inside their setup window.
  logic retime1;
  logic retime2;

  always_ff @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  // Test mode hands the reset pin straight to the flops so the tester controls it
  assign rst_out_n = test_mode ? rst_in_n : retime2;

endmodule
