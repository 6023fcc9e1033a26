// Reciprocal square root of a solver pivot by table seed and two Newton steps.
module dpd_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [33:0] pivot,        // at least 2^11
  output logic        busy,
  output logic        done,
  output logic [21:0] mantissa,
  output logic [3:0]  exponent
);

  // Three multiplies per Newton step. Each loads its operands, adds eight rows of partial
  // products per cycle into a carry-save pair for three cycles, and resolves the pair.
  typedef enum logic [3:0] {
    IDLE,
    WIDTH,
    ALIGN,
    SEED,
    OPERAND,
    PARTIAL,
    CARRY,
    CARRY_HIGH,
    SUM,
    ROUND
  } phase_t;

  phase_t      phase;
  logic [1:0]  multiply;            // 0: y * y, 1: X * a, 2: y * (3 - b)
  logic        second;              // second Newton step

  logic [33:0] value;
  logic [3:0]  half_shift;          // even shift / 2 + 1
  logic [25:0] radicand;
  logic [23:0] estimate;
  logic [23:0] square;
  logic [25:0] product;

  logic [49:0] operand_a;
  logic [23:0] operand_b;
  logic [1:0]  slice;
  logic [49:0] carry_sum;
  logic [49:0] carry_bits;
  logic [49:0] next_sum;
  logic [49:0] next_carry;
  logic [37:0] middle_sum;
  logic [37:0] middle_carry;
  logic [25:0] high_sum;
  logic [25:0] high_carry;
  logic        low_carry;
  logic [25:0] full_high;          // product bits 49..24
  logic [22:0] rounded;

  // WIDTH
  // half_shift = 1 + floor((33 - bitlength) / 2) for bitlength 12..34
  function automatic logic [3:0] width_code(input logic [33:0] x);
    logic [3:0] code;
    code = 4'd11;
    for (int bit_index = 11; bit_index <= 33; bit_index++) begin
      if (x[bit_index])
        code = 4'((34 - bit_index) / 2);
    end
    return code;
  endfunction

  // SEED
  // SEED[k] = isqrt(2^30 / (2 * (k + 32) + 1)), k = 0..95
  function automatic logic [11:0] seed(input logic [6:0] index);
    case (index)
      7'd32: return 12'd4064;
      7'd33: return 12'd4003;
      7'd34: return 12'd3944;
      7'd35: return 12'd3888;
      7'd36: return 12'd3835;
      7'd37: return 12'd3783;
      7'd38: return 12'd3734;
      7'd39: return 12'd3686;
      7'd40: return 12'd3640;
      7'd41: return 12'd3596;
      7'd42: return 12'd3554;
      7'd43: return 12'd3513;
      7'd44: return 12'd3473;
      7'd45: return 12'd3435;
      7'd46: return 12'd3397;
      7'd47: return 12'd3361;
      7'd48: return 12'd3327;
      7'd49: return 12'd3293;
      7'd50: return 12'd3260;
      7'd51: return 12'd3228;
      7'd52: return 12'd3197;
      7'd53: return 12'd3167;
      7'd54: return 12'd3138;
      7'd55: return 12'd3110;
      7'd56: return 12'd3082;
      7'd57: return 12'd3055;
      7'd58: return 12'd3029;
      7'd59: return 12'd3003;
      7'd60: return 12'd2978;
      7'd61: return 12'd2954;
      7'd62: return 12'd2930;
      7'd63: return 12'd2907;
      7'd64: return 12'd2885;
      7'd65: return 12'd2862;
      7'd66: return 12'd2841;
      7'd67: return 12'd2820;
      7'd68: return 12'd2799;
      7'd69: return 12'd2779;
      7'd70: return 12'd2759;
      7'd71: return 12'd2740;
      7'd72: return 12'd2721;
      7'd73: return 12'd2702;
      7'd74: return 12'd2684;
      7'd75: return 12'd2666;
      7'd76: return 12'd2649;
      7'd77: return 12'd2631;
      7'd78: return 12'd2615;
      7'd79: return 12'd2598;
      7'd80: return 12'd2582;
      7'd81: return 12'd2566;
      7'd82: return 12'd2550;
      7'd83: return 12'd2535;
      7'd84: return 12'd2520;
      7'd85: return 12'd2505;
      7'd86: return 12'd2491;
      7'd87: return 12'd2477;
      7'd88: return 12'd2462;
      7'd89: return 12'd2449;
      7'd90: return 12'd2435;
      7'd91: return 12'd2422;
      7'd92: return 12'd2409;
      7'd93: return 12'd2396;
      7'd94: return 12'd2383;
      7'd95: return 12'd2371;
      7'd96: return 12'd2358;
      7'd97: return 12'd2346;
      7'd98: return 12'd2334;
      7'd99: return 12'd2322;
      7'd100: return 12'd2311;
      7'd101: return 12'd2299;
      7'd102: return 12'd2288;
      7'd103: return 12'd2277;
      7'd104: return 12'd2266;
      7'd105: return 12'd2255;
      7'd106: return 12'd2245;
      7'd107: return 12'd2234;
      7'd108: return 12'd2224;
      7'd109: return 12'd2214;
      7'd110: return 12'd2204;
      7'd111: return 12'd2194;
      7'd112: return 12'd2184;
      7'd113: return 12'd2174;
      7'd114: return 12'd2165;
      7'd115: return 12'd2155;
      7'd116: return 12'd2146;
      7'd117: return 12'd2137;
      7'd118: return 12'd2128;
      7'd119: return 12'd2119;
      7'd120: return 12'd2110;
      7'd121: return 12'd2102;
      7'd122: return 12'd2093;
      7'd123: return 12'd2084;
      7'd124: return 12'd2076;
      7'd125: return 12'd2068;
      7'd126: return 12'd2060;
      default: return 12'd2052;
    endcase
  endfunction

  assign busy = (phase != IDLE);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      multiply <= '0;
      second <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start)
            phase <= WIDTH;
        end
        WIDTH: phase <= ALIGN;
        ALIGN: phase <= SEED;
        SEED: begin
          phase <= OPERAND;
          multiply <= 2'd0;
          second <= 1'b0;
        end
        OPERAND: phase <= PARTIAL;
        PARTIAL: begin
          if (slice == 2'd2)
            phase <= CARRY;
        end
        CARRY: phase <= CARRY_HIGH;
        CARRY_HIGH: phase <= SUM;
        SUM: begin
          if (multiply != 2'd2) begin
            multiply <= multiply + 2'd1;
            phase <= OPERAND;
          end else if (!second) begin
            multiply <= 2'd0;
            second <= 1'b1;
            phase <= OPERAND;
          end else begin
            phase <= ROUND;
          end
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // NORMALIZATION
  logic value_clk;
  logic align_clk;
  logic estimate_clk;
  logic square_clk;
  logic product_clk;
  logic operand_clk;
  logic pair_clk;
  logic high_clk;
  logic round_clk;

  dpd_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (phase == IDLE && start),
    .test_enable (scan_en),
    .gclk        (value_clk)
  );

  dpd_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (phase == WIDTH || phase == ALIGN),
    .test_enable (scan_en),
    .gclk        (align_clk)
  );

  dpd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (phase == SEED || (phase == SUM && multiply == 2'd2)),
    .test_enable (scan_en),
    .gclk        (estimate_clk)
  );

  dpd_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (phase == SUM && multiply == 2'd0),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  dpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase == SUM && multiply == 2'd1),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  dpd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (phase == OPERAND || phase == PARTIAL),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  dpd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (phase == OPERAND || phase == PARTIAL),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  dpd_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (phase == CARRY || phase == CARRY_HIGH),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  dpd_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (phase == ROUND),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge value_clk)
    value <= pivot;

  always_ff @(posedge align_clk) begin
    if (phase == WIDTH)
      half_shift <= width_code(value);
  end

  // Only bits 32..7 of the normalized value are used: the seed index and X.
  always_ff @(posedge align_clk) begin
    if (phase == ALIGN) begin
      if (half_shift == 4'd0)
        radicand <= {1'b0, value[33:9]};
      else
        radicand <= 26'((value << (2 * half_shift - 2)) >> 7);
    end
  end

  always_ff @(posedge estimate_clk) begin
    if (phase == SEED)
      estimate <= {seed(radicand[25:19]), 12'd0};
    else
      estimate <= full_high[24:1];
  end

  always_ff @(posedge square_clk)
    square <= full_high[23:0];

  always_ff @(posedge product_clk)
    product <= full_high;

  // MULTIPLIER
  // The third multiply takes 3 * 2^24 - b. The second multiply resolves its carry-save pair
  // straight into that operand as (3 * 2^48 + 2^24 - 1 - P) >> 24, which equals 3 * 2^24 - (P >> 24)
  // without a second carry chain.
  always_ff @(posedge operand_clk) begin
    if (phase == PARTIAL) begin
      operand_a <= operand_a << 8;
      operand_b <= operand_b >> 8;
    end else if (phase == OPERAND) begin
      case (multiply)
        2'd0: begin
          operand_a <= 50'(estimate);
          operand_b <= estimate;
        end
        2'd1: begin
          operand_a <= 50'(radicand);
          operand_b <= square;
        end
        default: begin
          operand_a <= 50'(product);
          operand_b <= estimate;
        end
      endcase
    end
  end

  // Partial products of the low eight bits of operand_b, reduced with the carry-save pair by
  // 3:2 compressors.
  always_comb begin
    logic [49:0] rows [10];
    logic [49:0] level_1 [7];
    logic [49:0] level_2 [5];
    logic [49:0] level_3 [4];
    logic [49:0] level_4 [3];
    for (int k = 0; k < 8; k++)
      rows[k] = operand_b[k] ? (operand_a << k) : '0;
    rows[8] = carry_sum;
    rows[9] = carry_bits;
    for (int k = 0; k < 3; k++) begin
      level_1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level_1[2 * k + 1] = ((rows[3 * k] & rows[3 * k + 1]) | (rows[3 * k] & rows[3 * k + 2]) | (rows[3 * k + 1] & rows[3 * k + 2])) << 1;
    end
    level_1[6] = rows[9];
    for (int k = 0; k < 2; k++) begin
      level_2[2 * k] = level_1[3 * k] ^ level_1[3 * k + 1] ^ level_1[3 * k + 2];
      level_2[2 * k + 1] = ((level_1[3 * k] & level_1[3 * k + 1]) | (level_1[3 * k] & level_1[3 * k + 2]) | (level_1[3 * k + 1] & level_1[3 * k + 2])) << 1;
    end
    level_2[4] = level_1[6];
    level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;
    level_3[2] = level_2[3];
    level_3[3] = level_2[4];
    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
    level_4[2] = level_3[3];
    next_sum = level_4[0] ^ level_4[1] ^ level_4[2];
    next_carry = ((level_4[0] & level_4[1]) | (level_4[0] & level_4[2]) | (level_4[1] & level_4[2])) << 1;
  end

  always_ff @(posedge pair_clk) begin
    if (phase == OPERAND) begin
      slice <= '0;
      carry_sum <= '0;
      carry_bits <= '0;
    end else if (phase == PARTIAL) begin
      slice <= slice + 2'd1;
      carry_sum <= next_sum;
      carry_bits <= next_carry;
    end
  end

  localparam logic [49:0] NEWTON_CONSTANT = 50'h3000001000001;  // 3 * 2^48 + 2^24 + 1

  // The carry-save pair is resolved in three cycles: the carry out of bits 11..0, the carry out
  // of bits 23..12, then the upper 26 bits.
  always_ff @(posedge high_clk) begin
    logic [49:0] pair_sum;
    logic [49:0] pair_carry;
    logic [12:0] low;
    if (phase == CARRY) begin
      if (multiply == 2'd1) begin
        pair_sum = NEWTON_CONSTANT ^ ~carry_sum ^ ~carry_bits;
        pair_carry = ((NEWTON_CONSTANT & ~carry_sum) | (NEWTON_CONSTANT & ~carry_bits) | (~carry_sum & ~carry_bits)) << 1;
      end else begin
        pair_sum = carry_sum;
        pair_carry = carry_bits;
      end
      low = 13'(pair_sum[11:0]) + 13'(pair_carry[11:0]);
      middle_sum <= pair_sum[49:12];
      middle_carry <= pair_carry[49:12];
      low_carry <= low[12];
    end else begin
      low = 13'(middle_sum[11:0]) + 13'(middle_carry[11:0]) + 13'(low_carry);
      high_sum <= middle_sum[37:12];
      high_carry <= middle_carry[37:12];
      low_carry <= low[12];
    end
  end

  assign full_high = high_sum + high_carry + 26'(low_carry);
  assign rounded = 23'((25'(estimate) + 25'd2) >> 2);

  // OUTPUT
  always_ff @(posedge round_clk) begin
    exponent <= half_shift;
    if (rounded[22])
      mantissa <= 22'h3fffff;
    else if (!rounded[21])
      mantissa <= 22'h200000;
    else
      mantissa <= rounded[21:0];
  end

endmodule
