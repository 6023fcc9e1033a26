// Builds the gain and cross-term tables of one gain state into the idle banks by Horner evaluation.
module dpd_table_builder (
  input  logic          clk,
  input  logic          rst_n,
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

  always_ff @(posedge clk) begin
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
  logic        mul_valid;
  logic [2:0]  mul_step;
  logic [6:0]  mul_word;
  logic        mul_last;
  logic        add_valid;
  logic [2:0]  add_step;
  logic [6:0]  add_word;
  logic        add_last;
  logic        write_last;
  logic [7:0]  radius;                  // bin centre 2i+1 in units of 1/256

  assign radius = {issue_pair, issue_thread, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mul_valid <= 1'b0;
      add_valid <= 1'b0;
      mul_last <= 1'b0;
      add_last <= 1'b0;
    end else begin
      mul_valid <= issuing;
      add_valid <= mul_valid;
      mul_last <= issuing && issue_last;
      add_last <= mul_valid && mul_last;
    end
  end

  always_ff @(posedge clk) begin
    mul_step <= issue_step;
    mul_word <= {issue_pair, issue_thread};
    add_step <= mul_step;
    add_word <= mul_word;
  end

  // HORNER DATAPATH
  logic signed [15:0] g_hold_i [2][TAPS];
  logic signed [15:0] g_hold_q [2][TAPS];
  logic signed [15:0] result_i [TAPS];
  logic signed [15:0] result_q [TAPS];

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'sh7fff;
    else if (value < -21'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [20:0] scale4(input logic signed [15:0] value);
    return {{3{value[15]}}, value, 2'b00};
  endfunction

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    logic signed [20:0] acc_i;
    logic signed [20:0] acc_q;
    logic signed [20:0] operand_i;
    logic signed [20:0] operand_q;
    logic signed [20:0] addend_sel_i;
    logic signed [20:0] addend_sel_q;
    logic signed [20:0] addend_i;
    logic signed [20:0] addend_q;
    logic signed [29:0] product_i;
    logic signed [29:0] product_q;
    logic signed [20:0] rounded_i;
    logic signed [20:0] rounded_q;

    // Chain start or feedback
    always_comb begin
      if (issue_step == 3'd0) begin
        operand_i = scale4(coef_i[m][4]);
        operand_q = scale4(coef_q[m][4]);
      end else if (issue_step == C_FIRST_STEP) begin
        operand_i = scale4(coef_i[m][7]);
        operand_q = scale4(coef_q[m][7]);
      end else begin
        operand_i = acc_i;
        operand_q = acc_q;
      end
    end

    // Term added after the multiply
    always_comb begin
      case (issue_step)
        3'd0: begin
          addend_sel_i = scale4(coef_i[m][3]);
          addend_sel_q = scale4(coef_q[m][3]);
        end
        3'd1: begin
          addend_sel_i = scale4(coef_i[m][2]);
          addend_sel_q = scale4(coef_q[m][2]);
        end
        3'd2: begin
          addend_sel_i = scale4(coef_i[m][1]);
          addend_sel_q = scale4(coef_q[m][1]);
        end
        3'd3: begin
          addend_sel_i = scale4(coef_i[m][0]);
          addend_sel_q = scale4(coef_q[m][0]);
        end
        3'd4: begin
          addend_sel_i = scale4(coef_i[m][6]);
          addend_sel_q = scale4(coef_q[m][6]);
        end
        3'd5: begin
          addend_sel_i = scale4(coef_i[m][5]);
          addend_sel_q = scale4(coef_q[m][5]);
        end
        default: begin
          addend_sel_i = '0;
          addend_sel_q = '0;
        end
      endcase
    end

    // Multiply stage
    always_ff @(posedge clk) begin
      product_i <= operand_i * $signed({1'b0, radius});
      product_q <= operand_q * $signed({1'b0, radius});
      addend_i <= addend_sel_i;
      addend_q <= addend_sel_q;
    end

    // Round and add stage
    assign rounded_i = 21'((product_i + 30'sd128) >>> 8);
    assign rounded_q = 21'((product_q + 30'sd128) >>> 8);

    always_ff @(posedge clk) begin
      acc_i <= rounded_i + addend_i;
      acc_q <= rounded_q + addend_q;
    end

    // Table word
    assign result_i[m] = sat16(acc_i);
    assign result_q[m] = sat16(acc_q);

    always_ff @(posedge clk) begin
      if (add_valid && (add_step == G_STEP)) begin
        g_hold_i[add_word[0]][m] <= result_i[m];
        g_hold_q[add_word[0]][m] <= result_q[m];
      end
      if (add_valid && (add_step == LAST_STEP))
        tab_wdata[64*m +: 64] <= {result_q[m], result_i[m], g_hold_q[add_word[0]][m], g_hold_i[add_word[0]][m]};
    end
  end

  // TABLE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      tab_we <= '0;
      write_last <= 1'b0;
      done <= 1'b0;
    end else begin
      tab_we <= {TAPS{add_valid && (add_step == LAST_STEP)}};
      write_last <= add_valid && add_last;
      done <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tab_addr <= '0;
    else if (add_valid && (add_step == LAST_STEP))
      tab_addr <= add_word;
  end

  assign busy = coef_req || read_valid || issuing || mul_valid || add_valid || write_last;

endmodule
