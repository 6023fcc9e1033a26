// Rounded arithmetic shift of a complex value with saturation to 23 bits, in two stages.
module dpd_solver_round #(
  parameter int WIDTH = 41,         // input bits per component
  parameter int LEFT = 0,           // largest left shift (shift = -LEFT)
  parameter int TAG = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic [5:0]              in_amount, // round(v / 2^(in_amount - LEFT))
  input  logic [5:0]              in_amount_inverted, // ~in_amount from its own register
  input  logic                    in_bump,   // round((v + 2^(shift-1)) / 2^shift) instead
  input  logic [TAG-1:0]          in_tag,
  output logic                    out_valid,
  output logic [45:0]             out_value, // {Q, I}, 23 bits each
  output logic [TAG-1:0]          out_tag
);

  // x = floor(v * 2^(1 - shift)), so round(v / 2^shift) = floor((x + 1) / 2) for either sign of shift.
  // The bump adds 2 instead of 1, which adds another half before the rounding.
  localparam int SPAN = WIDTH + LEFT + 1;

  typedef struct packed {
    logic        negative;
    logic        fits;               // x in [-2^23, 2^23 - 1]
    logic [23:0] low;
  } stage_t;

  logic           shift_valid;
  stage_t         shift_i;
  stage_t         shift_q;
  logic [TAG-1:0] shift_tag;
  logic           shift_bump;

  function automatic stage_t scale(input logic signed [WIDTH-1:0] v, input logic [5:0] amount);
    logic signed [SPAN-1:0] wide;
    logic signed [SPAN-1:0] x;
    stage_t                 result;
    wide = SPAN'(v) <<< (LEFT + 1);
    x = wide >>> amount;
    result.negative = x[SPAN-1];
    result.fits = (x[SPAN-1:23] == {(SPAN-23){x[23]}});
    result.low = x[23:0];
    return result;
  endfunction

  function automatic logic [22:0] saturate(input stage_t x, input logic bump);
    logic [24:0] bumped;
    if (!x.fits)
      return x.negative ? 23'h400000 : 23'h3fffff;
    bumped = {x.low[23], x.low} + (bump ? 25'd2 : 25'd1);
    if (!bumped[24] && bumped[23])
      return 23'h3fffff;
    return bumped[23:1];
  endfunction

  // SHIFT
  // Each component takes its amount from a separate register, which halves the fanout of the
  // shifter selects. The second copy is stored inverted so that synthesis cannot merge the two.
  logic shift_clk;
  logic out_clk;

  dpd_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  dpd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (shift_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= in_valid;
  end

  always_ff @(posedge shift_clk) begin
    shift_i <= scale(in_i, in_amount);
    shift_q <= scale(in_q, ~in_amount_inverted);
    shift_tag <= in_tag;
    shift_bump <= in_bump;
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= shift_valid;
  end

  always_ff @(posedge out_clk) begin
    out_value <= {saturate(shift_q, shift_bump), saturate(shift_i, shift_bump)};
    out_tag <= shift_tag;
  end

endmodule
