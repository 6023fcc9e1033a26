// Actuator pipeline: input register, magnitude index, tap multipliers, tap sum and output rounding.
module dpd_actuator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        index_valid,    // a valid sample is at the address stage (register 4)
  output logic [6:0]  index,
  output logic [15:0] index_number,   // number of the sample in register 4
  output logic [15:0] addr_count,
  input  logic [50:0] gain_i,         // summed gains of taps 0 to 2 (register 6), 17 bits each
  input  logic [50:0] gain_q
);

  // INPUT REGISTER
  logic [31:0] x_0;
  logic        valid_0;

  assign s_axis_tready = rst_n;

  always_ff @(posedge clk) begin
    x_0 <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= s_axis_tvalid;
    end
  end

  // MAGNITUDE INDEX
  dpd_index u_index (
    .clk      (clk),
    .sample_i (x_0[15:0]),
    .sample_q (x_0[31:16]),
    .index    (index)
  );

  // SAMPLE AND VALID DELAY LINES
  // Registers 1 to 5 run in step with the index and the bank read.
  logic [31:0] x_delay [1:5];
  logic [5:1]  valid_delay;

  always_ff @(posedge clk) begin
    x_delay[1] <= x_0;
    for (int stage = 2; stage <= 5; stage++) begin
      x_delay[stage] <= x_delay[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[4:1], valid_0};
    end
  end

  assign index_valid = valid_delay[4];

  // SAMPLE NUMBERING
  // Samples are numbered as they enter register 4. addr_count runs one ahead of the number of the
  // next sample to arrive there, so a swap_arm raised the cycle after a scheduler saw
  // addr_count == N is in place before sample N-1 reaches the address stage to read both banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_number <= 16'hffff;
      addr_count <= 16'd1;
    end else if (valid_delay[3]) begin
      index_number <= index_number + 16'd1;
      addr_count <= addr_count + 16'd1;
    end
  end

  // SAMPLE HISTORY
  // x(n), x(n-1), x(n-2) beside the summed gains; they shift only with valid samples.
  logic [31:0] x_tap [3];
  logic        valid_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_tap[0] <= '0;
      x_tap[1] <= '0;
      x_tap[2] <= '0;
    end else if (valid_delay[5]) begin
      x_tap[0] <= x_delay[5];
      x_tap[1] <= x_tap[0];
      x_tap[2] <= x_tap[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_delay[5];
    end
  end

  // TAP MULTIPLIERS
  logic [33:0] product_i [3];
  logic [33:0] product_q [3];

  for (genvar tap = 0; tap < 3; tap++) begin : g_tap
    dpd_cmul u_cmul (
      .clk (clk),
      .x_i (x_tap[tap][15:0]),
      .x_q (x_tap[tap][31:16]),
      .g_i (gain_i[17 * tap +: 17]),
      .g_q (gain_q[17 * tap +: 17]),
      .p_i (product_i[tap]),
      .p_q (product_q[tap])
    );
  end

  logic [8:7] valid_multiply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_multiply <= '0;
    end else begin
      valid_multiply <= {valid_multiply[7], valid_6};
    end
  end

  // TAP SUM
  // One 3:2 level, then a single carry-propagate add per component.
  logic [35:0]        term_i [3];
  logic [35:0]        term_q [3];
  logic [35:0]        save_sum_i;
  logic [35:0]        save_carry_i;
  logic [35:0]        save_sum_q;
  logic [35:0]        save_carry_q;
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic               valid_9;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      term_i[tap] = 36'(signed'(product_i[tap]));
      term_q[tap] = 36'(signed'(product_q[tap]));
    end
  end

  assign save_sum_i = term_i[0] ^ term_i[1] ^ term_i[2];
  assign save_carry_i = ((term_i[0] & term_i[1]) | (term_i[0] & term_i[2]) | (term_i[1] & term_i[2])) << 1;
  assign save_sum_q = term_q[0] ^ term_q[1] ^ term_q[2];
  assign save_carry_q = ((term_q[0] & term_q[1]) | (term_q[0] & term_q[2]) | (term_q[1] & term_q[2])) << 1;

  always_ff @(posedge clk) begin
    acc_i <= save_sum_i + save_carry_i;
    acc_q <= save_sum_q + save_carry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_multiply[8];
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic [15:0] round_saturate(input logic signed [35:0] value);
    logic signed [35:0] rounded;
    logic signed [21:0] scaled;

    rounded = value + 36'sd8192;
    scaled = rounded[35:14];
    if (scaled > 22'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic [31:0] y_10;
  logic        valid_10;

  always_ff @(posedge clk) begin
    y_10 <= {round_saturate(acc_q), round_saturate(acc_i)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    m_axis_tdata <= y_10;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_10;
    end
  end

endmodule
