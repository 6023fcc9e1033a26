// Builds the gain and cross-term tables of one gain state into the idle banks by Horner evaluation.
module dpd_table_builder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,          // restarts a build in progress
  input  logic [2:0]    start_state,
  output logic          busy,
  output logic          done,           // the cycle after the last table write
  output logic          coef_req,
  output logic [7:0]    coef_addr,
  input  logic          coef_gnt,
  input  logic [31:0]   coef_rdata,
  output logic [2:0]    tab_we,
  output logic [6:0]    tab_addr,
  output logic [191:0]  tab_wdata
);

  localparam int TAPS = 3;
  localparam int LAST_READ = 23;
  localparam logic [2:0] LAST_STEP = 3'd6;
  localparam logic [2:0] G_STEP = 3'd3;
  localparam logic [2:0] C_FIRST_STEP = 3'd4;

  // COEFFICIENT READ
  logic [2:0]  state_hold;
  logic [4:0]  read_index;              // {tap, slot}
  logic        read_valid;
  logic [4:0]  read_slot;
  logic signed [15:0] coef_i [TAPS][8];
  logic signed [15:0] coef_q [TAPS][8];

  assign coef_addr = {state_hold, read_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_hold <= '0;
      read_index <= '0;
      coef_req <= 1'b0;
      read_valid <= 1'b0;
      read_slot <= '0;
    end else if (start) begin
      state_hold <= start_state;
      read_index <= '0;
      coef_req <= 1'b1;
      read_valid <= 1'b0;
    end else begin
      read_valid <= coef_req && coef_gnt;
      read_slot <= read_index;
      if (coef_req && coef_gnt) begin
        read_index <= read_index + 5'd1;
        if (read_index == 5'(LAST_READ))
          coef_req <= 1'b0;
      end
    end
  end

  // The words load in the 24 cycles that follow a build's start, so the bank's clock is
  // passed only while a read returns.
  logic coef_clk;

  dpd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (read_valid) begin
      coef_i[read_slot[4:3]][read_slot[2:0]] <= coef_rdata[15:0];
      coef_q[read_slot[4:3]][read_slot[2:0]] <= coef_rdata[31:16];
    end
  end

  // ISSUE ORDER
  // Two words are in flight, one on even and one on odd cycles, because a Horner step takes two
  // cycles (multiply, then round and add) before its result feeds the next step of the same word.
  // Each word runs steps 0 to 3 for G and 4 to 6 for C.
  logic        issuing;
  logic        issue_thread;
  logic [2:0]  issue_step;
  logic [5:0]  issue_pair;
  logic        issue_last;

  assign issue_last = issue_thread && (issue_step == LAST_STEP) && (issue_pair == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_thread <= 1'b0;
      issue_step <= '0;
      issue_pair <= '0;
    end else if (start) begin
      issuing <= 1'b0;
      issue_thread <= 1'b0;
      issue_step <= '0;
      issue_pair <= '0;
    end else if (read_valid && (read_slot == 5'(LAST_READ))) begin
      issuing <= 1'b1;
    end else if (issuing) begin
      issue_thread <= !issue_thread;
      if (issue_thread) begin
        if (issue_step == LAST_STEP) begin
          issue_step <= '0;
          issue_pair <= issue_pair + 6'd1;
        end else begin
          issue_step <= issue_step + 3'd1;
        end
      end
      if (issue_last)
        issuing <= 1'b0;
    end
  end

  // PIPELINE CONTROL
  // Select, multiply and add run inside the MACs. The result then sits in the accumulator for one
  // cycle, when G is kept and the finished word is written.
  logic        issue_start;
  logic [7:0]  issue_radius;             // bin centre 2i+1 in units of 1/256
  logic        select_valid;
  logic [2:0]  select_step;
  logic [6:0]  select_word;
  logic        select_last;
  logic        mul_valid;
  logic [2:0]  mul_step;
  logic [6:0]  mul_word;
  logic        mul_last;
  logic        result_valid;
  logic [2:0]  result_step;
  logic [6:0]  result_word;
  logic        result_last;
  logic        write;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      select_valid <= 1'b0;
      mul_valid <= 1'b0;
      result_valid <= 1'b0;
      select_last <= 1'b0;
      mul_last <= 1'b0;
      result_last <= 1'b0;
    end else begin
      select_valid <= issuing;
      mul_valid <= select_valid;
      result_valid <= mul_valid;
      select_last <= issuing && issue_last;
      mul_last <= select_valid && select_last;
      result_last <= mul_valid && mul_last;
    end
  end

  assign issue_start = (issue_step == 3'd0) || (issue_step == C_FIRST_STEP);
  assign issue_radius = {issue_pair, issue_thread, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_step <= '0;
      select_word <= '0;
      mul_step <= '0;
      mul_word <= '0;
      result_step <= '0;
      result_word <= '0;
    end else begin
      select_step <= issue_step;
      select_word <= {issue_pair, issue_thread};
      mul_step <= select_step;
      mul_word <= select_word;
      result_step <= mul_step;
      result_word <= mul_word;
    end
  end

  // HORNER DATAPATH
  logic signed [15:0] g_hold_i [2][TAPS];
  logic signed [15:0] g_hold_q [2][TAPS];
  logic signed [15:0] result_i [TAPS];
  logic signed [15:0] result_q [TAPS];
  logic               hold_clk;         // runs while results come out

  dpd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'sh7fff;
    else if (value < -21'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [20:0] scale4(input logic signed [15:0] value);
    return 21'(value) <<< 2;
  endfunction

  assign write = result_valid && (result_step == LAST_STEP);

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    logic signed [20:0] init_i;
    logic signed [20:0] init_q;
    logic signed [20:0] addend_i;
    logic signed [20:0] addend_q;
    logic signed [20:0] acc_i;
    logic signed [20:0] acc_q;

    // Chain start value and the term added after the multiply
    always_comb begin
      if (issue_step == 3'd0) begin
        init_i = scale4(coef_i[m][4]);
        init_q = scale4(coef_q[m][4]);
      end else begin
        init_i = scale4(coef_i[m][7]);
        init_q = scale4(coef_q[m][7]);
      end
      case (issue_step)
        3'd0: begin
          addend_i = scale4(coef_i[m][3]);
          addend_q = scale4(coef_q[m][3]);
        end
        3'd1: begin
          addend_i = scale4(coef_i[m][2]);
          addend_q = scale4(coef_q[m][2]);
        end
        3'd2: begin
          addend_i = scale4(coef_i[m][1]);
          addend_q = scale4(coef_q[m][1]);
        end
        3'd3: begin
          addend_i = scale4(coef_i[m][0]);
          addend_q = scale4(coef_q[m][0]);
        end
        3'd4: begin
          addend_i = scale4(coef_i[m][6]);
          addend_q = scale4(coef_q[m][6]);
        end
        3'd5: begin
          addend_i = scale4(coef_i[m][5]);
          addend_q = scale4(coef_q[m][5]);
        end
        default: begin
          addend_i = '0;
          addend_q = '0;
        end
      endcase
    end

    dpd_horner_mac u_mac (
      .clk         (clk),
      .start_chain (issue_start),
      .init_i      (init_i),
      .init_q      (init_q),
      .addend_i    (addend_i),
      .addend_q    (addend_q),
      .radius      (issue_radius),
      .acc_i       (acc_i),
      .acc_q       (acc_q)
    );

    assign result_i[m] = sat16(acc_i);
    assign result_q[m] = sat16(acc_q);

    always_ff @(posedge hold_clk) begin
      if (result_valid && (result_step == G_STEP)) begin
        g_hold_i[result_word[0]][m] <= result_i[m];
        g_hold_q[result_word[0]][m] <= result_q[m];
      end
    end

    assign tab_wdata[64*m +: 64] = {result_q[m], result_i[m], g_hold_q[result_word[0]][m], g_hold_i[result_word[0]][m]};
  end

  // TABLE WRITE
  assign tab_we = {TAPS{write}};
  assign tab_addr = result_word;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      done <= 1'b0;
    else
      done <= result_valid && result_last;
  end

  assign busy = coef_req || read_valid || issuing || select_valid || mul_valid || result_valid;

endmodule
