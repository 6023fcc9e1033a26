`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  // Functional periods, started at different phases because the domains are asynchronous.
  logic clk = 1'b0;
  logic fb_clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #0.3;
    forever #0.4705 clk = ~clk;
  end
  initial begin
    #0.7;
    forever #1.017 fb_clk = ~fb_clk;
  end
  initial begin
    #1.9;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] scan_out;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  fedaia_dpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .rffe_valid    (1'b0),
    .rffe_state    (3'd0),
    .rffe_sample   (16'd0),
    .fb_clk        (fb_clk),
    .fb_rst_n      (fb_rst_n),
    .fb_tdata      (64'd0),
    .fb_tvalid     (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .pprot         (3'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  int unknown_outputs = 0;
  bit watching = 1'b0;

  task automatic watch(input string name, input logic [15:0] value);
    if (watching && $isunknown(value)) begin
      if (unknown_outputs < 20) $display("four_state: FAIL %s is unknown at %0.3f ns", name, $realtime);
      unknown_outputs++;
    end
  endtask

  always @(posedge clk) begin
    watch("s_axis_tready", {15'd0, s_axis_tready});
    watch("m_axis_tvalid", {15'd0, m_axis_tvalid});
    watch("scan_out", scan_out);
  end

  always @(posedge pclk) begin
    watch("pready", {15'd0, pready});
    watch("pslverr", {15'd0, pslverr});
    watch("irq", {15'd0, irq});
  end

  // REGISTERS BEHIND THE CONTROL OUTPUTS
  int unknown_registers = 0;

  task automatic register_known(input string name, input logic value_unknown);
    if (value_unknown) begin
      $display("four_state: FAIL register %s is unknown", name);
      unknown_registers++;
    end
  endtask

  `include "four_state_registers.svh"

  // RESET SEQUENCE
  // All three resets are asserted together with every clock running, long enough for
  // 16 pclk edges, then released one by one at unrelated times.
  initial begin
    #160.0 rst_n = 1'b1;
    #3.3 fb_rst_n = 1'b1;
    #8.1 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    watching = 1'b1;
    repeat (40) @(posedge pclk);
    check_registers();
    if (unknown_outputs == 0 && unknown_registers == 0) begin
      $display("four_state: PASS control outputs and their registers are known after reset");
    end else begin
      $display("four_state: FAIL %0d unknown control output samples, %0d unknown registers",
               unknown_outputs, unknown_registers);
    end
    $finish;
  end

endmodule
