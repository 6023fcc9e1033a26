// Magnitude index floor(|x| / 256) of a complex sample, four registers deep.
module dpd_index (
  input  logic        clk,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic [6:0]  index     // index of the sample presented four edges earlier
);

  // SQUARES
  // Kept in carry-save form across register 1, like the actuator's multipliers.
  logic [23:0] digits_i;
  logic [23:0] digits_q;
  logic [31:0] square_sum_i;
  logic [31:0] square_carry_i;
  logic [31:0] square_sum_q;
  logic [31:0] square_carry_q;
  logic [31:0] square_rows [4];

  dpd_booth_encode u_encode_i (
    .value  (sample_i),
    .digits (digits_i)
  );

  dpd_booth_encode u_encode_q (
    .value  (sample_q),
    .digits (digits_q)
  );

  dpd_mul_csa #(.B_WIDTH(16), .WIDTH(32), .NEGATE(1'b0)) u_square_i (
    .digits (digits_i),
    .b      (sample_i),
    .sum    (square_sum_i),
    .carry  (square_carry_i)
  );

  dpd_mul_csa #(.B_WIDTH(16), .WIDTH(32), .NEGATE(1'b0)) u_square_q (
    .digits (digits_q),
    .b      (sample_q),
    .sum    (square_sum_q),
    .carry  (square_carry_q)
  );

  always_ff @(posedge clk) begin
    square_rows[0] <= square_sum_i;
    square_rows[1] <= square_carry_i;
    square_rows[2] <= square_sum_q;
    square_rows[3] <= square_carry_q;
  end

  // ENERGY
  // s = I^2 + Q^2 is below 2^32, so sums modulo 2^32 are exact. Two 3:2 levels bring the four rows
  // to two, and a prefix adder finishes s in this stage so that the root compares start from a
  // register. Only the clamp and s[29:16] are kept.
  logic [31:0] level1_sum;
  logic [31:0] level1_carry;
  logic [31:0] level2_sum;
  logic [31:0] level2_carry;
  logic [31:0] energy;
  logic        unused_carry;
  logic        clamp;
  logic [13:0] radicand;

  assign level1_sum = square_rows[0] ^ square_rows[1] ^ square_rows[2];
  assign level1_carry = ((square_rows[0] & square_rows[1]) | (square_rows[0] & square_rows[2])
                         | (square_rows[1] & square_rows[2])) << 1;
  assign level2_sum = level1_sum ^ level1_carry ^ square_rows[3];
  assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & square_rows[3])
                         | (level1_carry & square_rows[3])) << 1;

  dpd_prefix_add #(.WIDTH(32)) u_energy (
    .a         (level2_sum),
    .b         (level2_carry),
    .carry_in  (1'b0),
    .sum       (energy),
    .carry_out (unused_carry)
  );

  always_ff @(posedge clk) begin
    clamp <= energy[31] | energy[30];
    radicand <= energy[29:16];
  end

  // ROOT STEPS 1 TO 4
  // The top four root bits of radicand[13:6] come from compares against the 15 squares at once.
  logic [7:0]  head;
  logic [16:0] head_above;              // head >= r * r, a thermometer code
  logic [3:0]  head_root;
  logic [4:0]  head_remainder;
  logic        clamp_3;
  logic [3:0]  root_3;
  logic [4:0]  remainder_3;
  logic [5:0]  radicand_3;

  assign head = radicand[13:6];

  always_comb begin
    head_above[0] = 1'b1;
    for (int r = 1; r < 16; r++) begin
      head_above[r] = head >= 8'(r * r);
    end
    head_above[16] = 1'b0;
  end

  always_comb begin
    head_root = '0;
    head_remainder = '0;
    for (int r = 0; r < 16; r++) begin
      if (head_above[r] && !head_above[r + 1]) begin
        head_root = head_root | 4'(r);
        head_remainder = head_remainder | 5'(head - 8'(r * r));
      end
    end
  end

  always_ff @(posedge clk) begin
    clamp_3 <= clamp;
    root_3 <= head_root;
    remainder_3 <= head_remainder;
    radicand_3 <= radicand[5:0];
  end

  // ROOT STEPS 5 TO 7
  // With R = root_3, the next three bits are the largest r in 0..7 with (8R + r)^2 <= radicand,
  // that is 16 R r + r^2 <= remainder * 64 + radicand[5:0]. The seven candidates are compared at once.
  logic [10:0] tail;
  logic [8:0]  tail_above;
  logic [2:0]  tail_root;

  assign tail = {remainder_3, radicand_3};

  always_comb begin
    tail_above[0] = 1'b1;
    for (int r = 1; r < 8; r++) begin
      tail_above[r] = tail >= 11'({root_3, 4'b0000} * r + r * r);
    end
    tail_above[8] = 1'b0;
  end

  always_comb begin
    tail_root = '0;
    for (int r = 1; r < 8; r++) begin
      if (tail_above[r] && !tail_above[r + 1]) begin
        tail_root = tail_root | 3'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    index <= clamp_3 ? 7'd127 : {root_3, tail_root};
  end

endmodule
