// Kogge-Stone adder with carry-in, written as an explicit generate/propagate tree.
module dpd_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // BIT GENERATE AND PROPAGATE
  // The carry-in is bit -1 of the tree, so position k of the tree is bit k - 1 of the operands.
  logic [WIDTH:0] generate_bit [LEVELS + 1];
  logic [WIDTH:0] propagate_bit [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bit[0] = {a & b, carry_in};
  assign propagate_bit[0] = {half_sum, 1'b0};

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      if (position < SPAN) begin : g_pass
        assign generate_bit[level + 1][position] = generate_bit[level][position];
        assign propagate_bit[level + 1][position] = propagate_bit[level][position];
      end else begin : g_merge
        assign generate_bit[level + 1][position] = generate_bit[level][position]
                                                   | (propagate_bit[level][position] & generate_bit[level][position - SPAN]);
        assign propagate_bit[level + 1][position] = propagate_bit[level][position] & propagate_bit[level][position - SPAN];
      end
    end
  end

  // SUM
  assign sum = half_sum ^ generate_bit[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bit[LEVELS][WIDTH];

endmodule
