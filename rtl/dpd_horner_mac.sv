// One Horner step on a complex value, acc = round(acc * r / 256) + addend, in three pipeline stages.
module dpd_horner_mac (
  input  logic               clk,
  input  logic               start_chain,   // take init instead of the fed-back acc
  input  logic signed [20:0] init_i,
  input  logic signed [20:0] init_q,
  input  logic signed [20:0] addend_i,
  input  logic signed [20:0] addend_q,
  input  logic [7:0]         radius,        // unsigned
  output logic signed [20:0] acc_i,         // three cycles after the inputs
  output logic signed [20:0] acc_q
);

  // Every intermediate value fits 29 bits because |acc| < 5 * 2^17 (Horner with |r| < 1).
  localparam int WIDTH = 29;
  localparam int DIGITS = 5;

  // SELECT STAGE
  // The radius is recoded to radix-4 Booth digits here, one copy for I and one for Q to halve the
  // fanout. Because r is unsigned and below 256, only digits 0 to 3 can be negative, and their +1
  // corrections sit in bits 0, 2, 4 and 6 of the addend row beside the rounding half in bit 7.
  // The addend enters at bit 8 because floor((p + 128) / 256) + a = floor((p + 128 + 256 a) / 256).
  logic [DIGITS-1:0]  one [2];
  logic [DIGITS-1:0]  two [2];
  logic [DIGITS-1:0]  negative [2];
  logic               start [2];
  logic signed [20:0] init [2];
  logic [WIDTH-1:0]   addend_row [2];

  function automatic logic [3*DIGITS-1:0] recode(input logic [7:0] r);
    logic [10:0] window;
    logic [DIGITS-1:0] d_one;
    logic [DIGITS-1:0] d_two;
    logic [DIGITS-1:0] d_negative;

    window = {2'b00, r, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      d_one[k] = window[2*k+1] ^ window[2*k];
      d_two[k] = (window[2*k+2 -: 3] == 3'b011) || (window[2*k+2 -: 3] == 3'b100);
      d_negative[k] = window[2*k+2];
    end
    return {d_negative, d_two, d_one};
  endfunction

  function automatic logic [WIDTH-1:0] make_addend_row(input logic signed [20:0] addend, input logic [7:0] r);
    logic [WIDTH-1:0] row;

    row = (WIDTH'(addend) << 8) | WIDTH'(8'h80);
    row[0] = r[1];
    row[2] = r[3];
    row[4] = r[5];
    row[6] = r[7];
    return row;
  endfunction

  always_ff @(posedge clk) begin
    {negative[0], two[0], one[0]} <= recode(radius);
    {negative[1], two[1], one[1]} <= recode(radius);
    start[0] <= start_chain;
    start[1] <= start_chain;
    init[0] <= init_i;
    init[1] <= init_q;
    addend_row[0] <= make_addend_row(addend_i, radius);
    addend_row[1] <= make_addend_row(addend_q, radius);
  end

  // MULTIPLY STAGE
  // Five Booth rows and the addend row reduce to carry-save form in three levels of 3:2 compressors.
  // The low eight columns settle early, so their carry out is resolved here and the add stage
  // only propagates the 21 bits that are kept.
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;

    row_sum = x ^ y ^ z;
    row_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {row_carry, row_sum};
  endfunction

  logic signed [20:0] acc [2];
  logic [20:0]        sum [2];          // bits 28 to 8 of the carry-save result
  logic [20:0]        carry [2];
  logic               low_carry [2];    // carry out of bits 7 to 0

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [20:0] operand;
    logic [WIDTH-1:0]   multiple_1;
    logic [WIDTH-1:0]   multiple_2;
    logic [WIDTH-1:0]   rows [DIGITS + 1];
    logic [WIDTH-1:0]   level1 [4];
    logic [WIDTH-1:0]   level2 [3];
    logic [WIDTH-1:0]   level3 [2];
    logic [8:0]         low_total;

    assign operand = start[c] ? init[c] : acc[c];
    assign multiple_1 = WIDTH'(operand);
    assign multiple_2 = multiple_1 << 1;

    always_comb begin
      for (int k = 0; k < DIGITS; k++) begin
        rows[k] = ((({WIDTH{one[c][k]}} & multiple_1) | ({WIDTH{two[c][k]}} & multiple_2))
                   ^ {WIDTH{negative[c][k]}}) << (2 * k);
      end
      rows[DIGITS] = addend_row[c];
    end

    assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    assign level2[2] = level1[3];

    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    assign low_total = level3[0][7:0] + level3[1][7:0];

    always_ff @(posedge clk) begin
      sum[c] <= level3[0][28:8];
      carry[c] <= level3[1][28:8];
      low_carry[c] <= low_total[8];
    end
  end

  // ADD STAGE
  // Kogge-Stone carry tree
  localparam int KEPT = 21;

  function automatic logic [KEPT-1:0] prefix_add(input logic [KEPT-1:0] x, input logic [KEPT-1:0] y,
                                                 input logic carry_in);
    logic [KEPT-1:0] generate_bits;
    logic [KEPT-1:0] propagate_bits;
    logic [KEPT-1:0] group_generate;
    logic [KEPT-1:0] group_propagate;
    logic [KEPT-1:0] next_generate;
    logic [KEPT-1:0] next_propagate;

    generate_bits = x & y;
    propagate_bits = x ^ y;
    group_generate = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    group_propagate = propagate_bits;
    for (int distance = 1; distance < KEPT; distance = distance * 2) begin
      for (int j = 0; j < KEPT; j++) begin
        if (j >= distance) begin
          next_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j - distance]);
          next_propagate[j] = group_propagate[j] & group_propagate[j - distance];
        end else begin
          next_generate[j] = group_generate[j];
          next_propagate[j] = group_propagate[j];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits ^ {group_generate[KEPT-2:0], carry_in};
  endfunction

  always_ff @(posedge clk) begin
    acc[0] <= prefix_add(sum[0], carry[0], low_carry[0]);
    acc[1] <= prefix_add(sum[1], carry[1], low_carry[1]);
  end

  assign acc_i = acc[0];
  assign acc_q = acc[1];

endmodule
