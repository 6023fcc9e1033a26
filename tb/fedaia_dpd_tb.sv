`timescale 1ns/1ps

module fedaia_dpd_tb;
  import fedaia_dpd_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONFIG       = 12'h004;
  localparam logic [11:0] REG_CTRL         = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN       = 12'h010;
  localparam logic [11:0] REG_CAP_DELAY    = 12'h014;
  localparam logic [11:0] REG_FB_DELAY     = 12'h018;
  localparam logic [11:0] REG_FB_TIMEOUT   = 12'h01C;
  localparam logic [11:0] REG_DIAG_THRESH  = 12'h020;
  localparam logic [11:0] REG_PIVOT_FLOOR  = 12'h024;
  localparam logic [11:0] REG_LOAD_MIN     = 12'h028;
  localparam logic [11:0] REG_LEARN_INFO   = 12'h02C;
  localparam logic [11:0] REG_UPDATE_COUNT = 12'h030;
  localparam logic [11:0] REG_BUILD_CYCLES = 12'h034;
  localparam logic [11:0] REG_GRAM_CYCLES  = 12'h038;
  localparam logic [11:0] REG_LANE_CYCLES  = 12'h03C;
  localparam logic [11:0] REG_UPDATE_CYCLES = 12'h040;
  localparam logic [11:0] REG_COEF         = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4650_4431;

  // STATUS BITS
  localparam int ST_OVERRUN       = 0;
  localparam int ST_LATE          = 1;
  localparam int ST_UPDATE_DONE   = 2;
  localparam int ST_DROPPED       = 3;
  localparam int ST_ABORTED       = 4;
  localparam int ST_WEAK          = 5;
  localparam int ST_PIVOT         = 6;
  localparam int ST_FB_TIMEOUT    = 7;
  localparam int ST_COUNT_RESTART = 8;
  localparam int ST_BUILD_DONE    = 9;
  localparam int ST_TABLES_VALID  = 16;
  localparam int ST_BUSY          = 24;
  localparam int ST_SWAP_PENDING  = 25;

  // CLOCKS AND RESETS
  real clk_period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  real clk_hold_ns = 0.0;                 // one low phase stretched by this much
  localparam real FB_CLK_HALF_NS = 1.017;
  real fb_clk_half_ns = FB_CLK_HALF_NS;
  localparam real PCLK_HALF_NS = 5.0;

  logic clk = 1'b0;
  logic fb_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic fb_rst_n = 1'b1;
  logic presetn = 1'b1;

  // DUT PORTS
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        rffe_valid = 1'b0;
  logic [2:0]  rffe_state = '0;
  logic [15:0] rffe_sample = '0;
  logic [63:0] fb_tdata = '0;
  logic        fb_tvalid = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fedaia_dpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .rffe_valid    (rffe_valid),
    .rffe_state    (rffe_state),
    .rffe_sample   (rffe_sample),
    .fb_clk        (fb_clk),
    .fb_rst_n      (fb_rst_n),
    .fb_tdata      (fb_tdata),
    .fb_tvalid     (fb_tvalid),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     failures = 0;
  real    watchdog_us = 150.0;
  bit     run_done = 1'b0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (t=%0.3f ns)", test_name, message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  // A deferred failure lets the run go on to its figures and still fails it at the end.
  int    deferred_failures = 0;
  string first_deferred = "";

  function automatic void defer_fail(input string message);
    deferred_failures++;
    if (deferred_failures == 1) first_deferred = message;
    $display("[%0.3f ns] failure, run continues: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  `include "tb/tb_apb.svh"
  `include "tb/tb_reference.svh"
  `include "tb/tb_stream.svh"
  `include "tb/tb_cases.svh"
  `include "tb/tb_tests.svh"
  `include "tb/tb_check_pivot.svh"
  `include "tb/tb_check_apb_resets.svh"
  `include "tb/tb_check_capture_wait.svh"

  // CLOCK GENERATORS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    #0.211;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
      if (clk_hold_ns > 0.0) begin
        #(clk_hold_ns);
        clk_hold_ns = 0.0;
      end
    end
  end

  initial begin
    #0.613;
    forever begin
      fb_clk = 1'b1;
      #(fb_clk_half_ns);
      fb_clk = 1'b0;
      #(fb_clk_half_ns);
    end
  end

  initial begin
    #3.331;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("test=%s", test_name));
    #1;
    while ($realtime < watchdog_us * 1000.0) #100;
    if (!run_done) fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
  end

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, clk period %0.3f ns", test_name, clk_period_ns));
    power_on_reset();
    run_selected_test();
    finish_run();
  end

  // The resets fall after time 0, so that every asynchronous reset sees an edge, also from a random start.
  // presetn stays low over four pclk edges, which covers an assertion that takes three.
  task automatic power_on_reset();
    #0.1;
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    presetn = 1'b0;
    #27.7;
    fb_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    #2.6;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    edge_checks_on = 1'b1;
  endtask

  task automatic finish_run();
    drain_outputs();
    check_scoreboard_empty();
    if (latency_count == 0) fail("no output sample was observed");
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("checked %0d output samples, %0d table swaps seen, %0d checked against case files",
             checked_samples, swaps_seen, file_checked_samples);
    run_done = 1'b1;
    if (deferred_failures != 0)
      fail($sformatf("%0d failures, the first: %s", deferred_failures, first_deferred));
    if (failures == 0) $display("BENCH PASS");
    $finish;
  endtask

endmodule
