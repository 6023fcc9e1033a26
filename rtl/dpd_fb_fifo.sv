// Feedback FIFO from fb_clk into clk: 8 words of 64 bits with Gray pointers.
module dpd_fb_fifo (
  input  logic        fb_clk,
  input  logic        fb_rst_n,      // fb_clk reset synchronizer output
  input  logic        fb_tvalid,
  input  logic [63:0] fb_tdata,
  input  logic        clk,
  input  logic        rst_n,         // clk reset synchronizer output
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rd_pair,       // pop two words at a time
  output logic        rd_valid,      // words leave at the next clk edge, two with rd_pair
  output logic [127:0] rd_data,      // {second word, first word}
  output logic        rd_rst_n       // read side held in reset, seen in clk
);

  localparam int WORDS = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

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
  logic [64*WORDS-1:0] memory;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_fb;
  logic [1:0]  wr_guard;
  logic        wr_ready;
  logic        full;
  logic        push;
  logic [3:0]  wr_bin;

  dpd_sync #(.WIDTH(4)) u_sync_rd_ptr (
    .clk (fb_clk),
    .d   (rd_gray),
    .q   (rd_gray_fb)
  );

  assign wr_bin = gray_to_binary(wr_gray);
  assign wr_ready = (wr_guard == 2'd3);
  assign full = (wr_gray == {~rd_gray_fb[3:2], rd_gray_fb[1:0]});
  assign push = fb_tvalid & ~full & wr_ready;

  always_ff @(posedge fb_clk) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
      wr_guard <= '0;
    end else begin
      if (!wr_ready)
        wr_guard <= wr_guard + 2'd1;
      if (push)
        wr_gray <= binary_to_gray(wr_bin + 4'd1);
    end
  end

  // One clock gate per word instead of a hold multiplexer on each of the 512 flops.
  for (genvar w = 0; w < WORDS; w++) begin : gen_word
    logic word_clk;

    dpd_clock_gate u_word_gate (
      .clk         (fb_clk),
      .enable      ((push && wr_bin[2:0] == 3'(w)) || !wr_rst_n),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      memory[64*w +: 64] <= fb_tdata;
    end
  end

  // READ SIDE
  // Words are popped as soon as they are visible, one at a time or in pairs when asked, and leave in
  // the cycle of their pop; the capture keeps or discards them. A popped slot cannot be written again
  // before the read pointer has crossed into fb_clk, two fb_clk edges later. The pointer that crosses
  // is Gray coded and moves one step per cycle, so after a pair it follows the binary read pointer a
  // cycle late and frees the second slot late, which is safe.
  logic [3:0] wr_gray_core;
  logic [2:0] rd_guard;
  logic       rd_ready;
  logic [3:0] head;         // read pointer
  logic [3:0] rd_bin;       // pointer shown to the write side
  logic [3:0] visible;
  logic [2:0] second;

  dpd_sync #(.WIDTH(4)) u_sync_wr_ptr (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign rd_bin = gray_to_binary(rd_gray);
  assign visible = gray_to_binary(wr_gray_core) - head;
  assign second = head[2:0] + 3'd1;
  assign rd_ready = (rd_guard == 3'd7);
  assign rd_valid = rd_ready & (rd_pair ? (visible[3:1] != '0) : (visible != '0));

  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
      head <= '0;
      rd_guard <= '0;
    end else begin
      if (!rd_ready)
        rd_guard <= rd_guard + 3'd1;
      if (rd_valid)
        head <= head + (rd_pair ? 4'd2 : 4'd1);
      if (rd_valid || rd_bin != head)
        rd_gray <= binary_to_gray(rd_bin + 4'd1);
    end
  end

  always_comb begin
    rd_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      rd_data[63:0] = rd_data[63:0] | (memory[64*w +: 64] & {64{head[2:0] == 3'(w)}});
      rd_data[127:64] = rd_data[127:64] | (memory[64*w +: 64] & {64{second == 3'(w)}});
    end
  end

endmodule
