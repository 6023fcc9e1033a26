// Two table banks per tap with bank select, builder writes, gain read and cross-term history.
module dpd_table_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,         // opens the RAM clock gates in scan shift
  input  logic         index_valid,     // register 4 holds a valid sample
  input  logic [6:0]   index,
  input  logic [15:0]  index_number,    // number of that sample
  input  logic [15:0]  addr_count,      // index_number + 1
  input  logic         swap_arm,
  input  logic [15:0]  swap_sample,
  input  logic         swap_now,
  output logic         swap_done,
  output logic         tables_valid,
  input  logic [2:0]   tab_we,
  input  logic [6:0]   tab_addr,
  input  logic [191:0] tab_wdata,
  output logic [50:0]  gain_i,          // register 6, tap m at [17m +: 17]
  output logic [50:0]  gain_q
);

  localparam int TAPS = 3;

  // INDEX HISTORY
  logic [6:0] index_hist [1:2];
  logic [6:0] tap_index [TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_hist[1] <= '0;
      index_hist[2] <= '0;
    end else if (index_valid) begin
      index_hist[1] <= index;
      index_hist[2] <= index_hist[1];
    end
  end

  assign tap_index[0] = index;
  assign tap_index[1] = index_hist[1];
  assign tap_index[2] = index_hist[2];

  // SWAP DECISION
  // Made for the sample in register 4. A swap takes effect only at a sample whose predecessor read
  // both banks after the build, so that its cross-term half comes from the new tables. An armed swap
  // has N-1 read both banks and flips at N. A swap ordered now (late or refresh) has the next valid
  // sample read both banks and flips at the valid sample after that.
  logic bank_sel;                       // 0: A banks active
  logic now_pending;                    // ordered now, no sample has read both banks yet
  logic now_primed;                     // ordered now, the last valid sample read both banks
  logic match_sample;
  logic match_before;
  logic read_both;
  logic flip;
  logic bank_sample;
  logic use_tables;
  logic load_cross;
  logic cross_bank;

  assign match_sample = swap_arm && (index_number == swap_sample);
  assign match_before = swap_arm && (addr_count == swap_sample);
  assign read_both = index_valid && (match_before || swap_now || now_pending);
  assign flip = index_valid && (match_sample || now_primed);
  assign bank_sample = bank_sel ^ flip;
  assign use_tables = tables_valid || flip;
  assign load_cross = use_tables || read_both;
  assign cross_bank = bank_sel ^ (flip || read_both);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_sel <= 1'b0;
      tables_valid <= 1'b0;
      now_pending <= 1'b0;
      now_primed <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      bank_sel <= bank_sample;
      tables_valid <= use_tables;
      now_pending <= (now_pending || swap_now) && !index_valid;
      now_primed <= now_primed ? !index_valid : (index_valid && (swap_now || now_pending));
      swap_done <= flip;
    end
  end

  // ADDRESS SELECT
  // While a swap is armed or pending the builder is idle, so both banks of a tap take the sample
  // address. This keeps the swap comparison out of the address path.
  logic       swap_window;
  logic [1:0] sample_port;              // per bank: 0 = A, 1 = B
  logic [6:0] bank_addr [TAPS][2];
  logic       bank_ce [TAPS][2];
  logic       bank_we [TAPS][2];
  logic [63:0] bank_rd [TAPS][2];

  assign swap_window = swap_arm || swap_now || now_pending || now_primed;
  assign sample_port[0] = !bank_sel || swap_window;
  assign sample_port[1] = bank_sel || swap_window;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_addr[tap][bank] = sample_port[bank] ? tap_index[tap] : tab_addr;
        bank_we[tap][bank] = tab_we[tap] && !sample_port[bank];
        bank_ce[tap][bank] = (index_valid && sample_port[bank]) || bank_we[tap][bank];
      end
    end
  end

  // BANKS
  dpd_sram_table u_tab_a0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (bank_ce[0][0]),
    .we_in   (bank_we[0][0]),
    .addr_in (bank_addr[0][0]),
    .wd_in   (tab_wdata[63:0]),
    .rd_out  (bank_rd[0][0])
  );

  dpd_sram_table u_tab_b0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (bank_ce[0][1]),
    .we_in   (bank_we[0][1]),
    .addr_in (bank_addr[0][1]),
    .wd_in   (tab_wdata[63:0]),
    .rd_out  (bank_rd[0][1])
  );

  dpd_sram_table u_tab_a1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (bank_ce[1][0]),
    .we_in   (bank_we[1][0]),
    .addr_in (bank_addr[1][0]),
    .wd_in   (tab_wdata[127:64]),
    .rd_out  (bank_rd[1][0])
  );

  dpd_sram_table u_tab_b1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (bank_ce[1][1]),
    .we_in   (bank_we[1][1]),
    .addr_in (bank_addr[1][1]),
    .wd_in   (tab_wdata[127:64]),
    .rd_out  (bank_rd[1][1])
  );

  dpd_sram_table u_tab_a2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (bank_ce[2][0]),
    .we_in   (bank_we[2][0]),
    .addr_in (bank_addr[2][0]),
    .wd_in   (tab_wdata[191:128]),
    .rd_out  (bank_rd[2][0])
  );

  dpd_sram_table u_tab_b2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (bank_ce[2][1]),
    .we_in   (bank_we[2][1]),
    .addr_in (bank_addr[2][1]),
    .wd_in   (tab_wdata[191:128]),
    .rd_out  (bank_rd[2][1])
  );

  // READ STAGE CONTROLS
  // Register 5 runs beside the SRAM input latch. Before the first swap both gain selects stay low
  // and the added term carries the unity gain instead of the cross-term.
  logic read_valid;
  logic read_a;
  logic read_b;
  logic read_cross;
  logic read_cross_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_a <= use_tables && !bank_sample;
    read_b <= use_tables && bank_sample;
    read_cross <= load_cross;
    read_cross_bank <= cross_bank;
  end

  // CROSS-TERM HISTORY AND GAIN READ
  // The gain path is the bank mux then the G + C add, nothing else, because this stage starts at
  // the SRAM clock to output.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_read
    logic [31:0] cross_read;
    logic [31:0] cross_next;
    logic [31:0] cross_hist;
    logic [31:0] cross_term;
    logic [31:0] gain_word;

    assign cross_read = read_cross_bank ? bank_rd[tap][1][63:32] : bank_rd[tap][0][63:32];
    assign cross_next = !read_valid ? cross_hist : (read_cross ? cross_read : 32'h0000_0000);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cross_hist <= '0;
      end else begin
        cross_hist <= cross_next;
      end
    end

    always_ff @(posedge clk) begin
      if (use_tables) begin
        cross_term <= cross_next;
      end else begin
        cross_term <= (tap == 0) ? 32'h0000_4000 : 32'h0000_0000;
      end
    end

    assign gain_word = ({32{read_a}} & bank_rd[tap][0][31:0]) | ({32{read_b}} & bank_rd[tap][1][31:0]);

    // The G + C add is a prefix tree with every level kept as a net. Synthesis maps the whole block
    // against its deepest path and does not see the SRAM's clock to output, so it would otherwise
    // rebuild an adder here as a ripple chain.
    logic [16:0] sum [2];                 // I, Q

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [16:0] gain;
      logic [16:0] cross_half;
      (* keep *) logic [4:0][16:0] generate_level;
      (* keep *) logic [3:0][16:0] propagate_level;

      assign gain = 17'(signed'(gain_word[16*part +: 16]));
      assign cross_half = 17'(signed'(cross_term[16*part +: 16]));
      assign generate_level[0] = gain & cross_half;
      assign propagate_level[0] = gain ^ cross_half;

      for (genvar level = 0; level < 4; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar position = 0; position < 17; position++) begin : g_position
          if (position < SPAN) begin : g_pass
            assign generate_level[level+1][position] = generate_level[level][position];
          end else begin : g_merge
            assign generate_level[level+1][position] = generate_level[level][position] |
                (propagate_level[level][position] & generate_level[level][position-SPAN]);
          end

          if (level < 3 && position < SPAN) begin : g_pass_propagate
            assign propagate_level[level+1][position] = propagate_level[level][position];
          end else if (level < 3) begin : g_merge_propagate
            assign propagate_level[level+1][position] = propagate_level[level][position] &
                propagate_level[level][position-SPAN];
          end
        end
      end

      assign sum[part] = propagate_level[0] ^ {generate_level[4][15:0], 1'b0};
    end

    always_ff @(posedge clk) begin
      gain_i[17 * tap +: 17] <= sum[0];
      gain_q[17 * tap +: 17] <= sum[1];
    end
  end

endmodule
