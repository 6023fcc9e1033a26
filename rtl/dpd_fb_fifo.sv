// Feedback FIFO from fb_clk into clk: 16 words of 64 bits with Gray pointers.
module dpd_fb_fifo (
  input  logic        fb_clk,
  input  logic        fb_rst_n,      // fb_clk reset synchronizer output
  input  logic        fb_tvalid,
  input  logic [63:0] fb_tdata,
  input  logic        clk,
  input  logic        rst_n,         // clk reset synchronizer output
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_rst_n       // read side held in reset, seen in clk
);

  // RESETS
  // Either reset clears both sides: the two synchronized resets are combined and synchronized again
  // into each domain, so a pulse of either asserts both sides at once.
  logic either_rst_n;
  logic wr_rst_n;

  assign either_rst_n = rst_n & fb_rst_n;

  dpd_reset_sync u_rst_sync_fifo_wr (
    .clk       (fb_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  dpd_reset_sync u_rst_sync_fifo_rd (
    .clk       (clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  // WRITE SIDE
  // The synchronizers have no reset. After release each side waits until the other side's cleared
  // pointer has passed its synchronizer (two fb_clk periods plus two clk periods at most).
  logic [1023:0] memory;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_gray_fb;
  logic [1:0]  wr_guard;
  logic        wr_ready;
  logic        full;
  logic        push;
  logic [4:0]  wr_bin_next;

  dpd_sync #(.WIDTH(5)) u_sync_rd_ptr (
    .clk (fb_clk),
    .d   (rd_gray),
    .q   (rd_gray_fb)
  );

  assign wr_ready = (wr_guard == 2'd3);
  assign full = (wr_gray == {~rd_gray_fb[4:3], rd_gray_fb[2:0]});
  assign push = fb_tvalid & ~full & wr_ready;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge fb_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_guard <= '0;
    end else begin
      if (!wr_ready)
        wr_guard <= wr_guard + 2'd1;
      if (push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // One clock gate per word instead of a hold multiplexer on each of the 1,024 flops.
  for (genvar w = 0; w < 16; w++) begin : gen_word
    logic word_clk;

    dpd_clock_gate u_word_gate (
      .clk         (fb_clk),
      .enable      ((push && wr_bin[3:0] == 4'(w)) || !wr_rst_n),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      memory[64*w +: 64] <= fb_tdata;
    end
  end

  // READ SIDE
  // Every word is popped as soon as it is visible; the capture keeps or discards it.
  logic [4:0]  rd_bin;
  logic [15:0] rd_word;    // one-hot copy of rd_bin[3:0] for the read multiplexer
  logic [63:0] rd_select;
  logic [4:0] wr_gray_core;
  logic [2:0] rd_guard;
  logic       rd_ready;
  logic       pop;
  logic [4:0] rd_bin_next;

  dpd_sync #(.WIDTH(5)) u_sync_wr_ptr (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign rd_ready = (rd_guard == 3'd7);
  assign pop = rd_ready & (rd_gray != wr_gray_core);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_word <= 16'd1;
      rd_gray <= '0;
      rd_guard <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (!rd_ready)
        rd_guard <= rd_guard + 3'd1;
      rd_valid <= pop;
      if (pop) begin
        rd_bin <= rd_bin_next;
        rd_word <= {rd_word[14:0], rd_word[15]};
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  always_comb begin
    rd_select = '0;
    for (int w = 0; w < 16; w++)
      rd_select = rd_select | (memory[64*w +: 64] & {64{rd_word[w]}});
  end

  always_ff @(posedge clk) begin
    if (pop)
      rd_data <= rd_select;
  end

endmodule
