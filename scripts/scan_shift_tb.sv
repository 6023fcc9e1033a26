`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 256;    // pattern bits seen at every scan_out

  // CLOCKS
  // All three run at 100 MHz from their own ports, in phase.
  logic clk = 1'b0;
  logic fb_clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = ~clk;
  always #5 fb_clk = ~fb_clk;
  always #5 pclk = ~pclk;

  // DESIGN
  logic [15:0] scan_in = '0;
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
    .rst_n         (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .rffe_valid    (1'b0),
    .rffe_state    (3'd0),
    .rffe_sample   (16'd0),
    .fb_clk        (fb_clk),
    .fb_rst_n      (1'b1),
    .fb_tdata      (64'd0),
    .fb_tvalid     (1'b0),
    .pclk          (pclk),
    .presetn       (1'b1),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  initial begin
    int cycles;
    int failures;
    logic [31:0] lfsr [CHAINS];

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given)) begin
        $display("scan_shift: FAIL no length given for chain %0d", k);
        $finish;
      end
      length[k] = given;
      if (length[k] + EXTRA_CYCLES > cycles) cycles = length[k] + EXTRA_CYCLES;
      lfsr[k] = 32'hACE1_0000 + 32'(k * 7919 + 1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chains longer than %0d flops", MAX_CYCLES - EXTRA_CYCLES);
      $finish;
    end

    // Each chain gets its own pseudo-random bit stream. scan_in changes and scan_out is
    // read at the falling edge, half a period away from the capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        pattern[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
    end

    // Every SDFH flop drives its successor from QN, so a chain of odd length inverts.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first;
      bit invert;
      wrong = 0;
      first = -1;
      invert = length[k][0];
      for (int cycle = length[k]; cycle < cycles; cycle++) begin
        if (observed[k][cycle] != (pattern[k][cycle - length[k]] ^ invert)) begin
          if (first < 0) first = cycle;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: ok   chain %2d  %4d flops, %0d bits checked", k, length[k], cycles - length[k]);
      end else begin
        $display("scan_shift: FAIL chain %2d  %4d flops, %0d of %0d bits wrong, first at shift %0d",
                 k, length[k], wrong, cycles - length[k], first);
        failures++;
      end
    end

    if (failures == 0) $display("scan_shift: PASS %0d chains", CHAINS);
    else $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
