// Basis values of the feedback window for the learning lanes, and the reference samples beside them.
module dpd_basis #(
  parameter int LANES = 4,
  parameter int FORMERS = 3
) (
  input  logic                 clk,
  input  logic [127:0]         fb_rdata,      // feedback capture word
  input  logic [1:0]           fb_slot,       // sample of the word, in the cycle after the read
  input  logic [127:0]         ref_rdata,     // reference capture word
  input  logic [1:0]           ref_slot,
  input  logic [FORMERS*3-1:0] former_kind,   // basis kind q of each former
  input  logic                 former_down,   // form the sample before the newest, with the newest's envelope
  input  logic                 former_keep,   // form nothing, the chains hold
  input  logic [LANES*11-1:0]  lane_select,   // per lane: b source, a source, Y slot, Y former, X slot, X former
  output logic [LANES*12-1:0]  a_i,
  output logic [LANES*12-1:0]  a_q,
  output logic [LANES*12-1:0]  b_i,
  output logic [LANES*12-1:0]  b_q
);

  // POWER TABLES
  // rpow_k(i) = min(4095, round((2i+1)^k / 256^k * 4096)), k = 2..4; rpow_1(i) = 32i + 16 needs no table.
  function automatic logic [128*12-1:0] power_table(input int k);
    logic [128*12-1:0] table_bits;
    longint            centre;
    longint            raised;
    longint            scale;
    longint            value;
    table_bits = '0;
    for (int i = 0; i < 128; i++) begin
      centre = 2 * i + 1;
      raised = 1;
      scale = 1;
      for (int n = 0; n < k; n++) begin
        raised = raised * centre;
        scale = scale * 256;
      end
      value = (raised * 4096 + scale / 2) / scale;
      if (value > 4095)
        value = 4095;
      table_bits[i*12 +: 12] = 12'(value);
    end
    return table_bits;
  endfunction

  localparam logic [128*12-1:0] RPOW2 = power_table(2);
  localparam logic [128*12-1:0] RPOW3 = power_table(3);
  localparam logic [128*12-1:0] RPOW4 = power_table(4);

  // FEEDBACK SAMPLE
  logic [31:0]        fb_sample;
  logic signed [11:0] y12_i [4];
  logic signed [11:0] y12_q [4];
  logic [6:0]         index;

  always_ff @(posedge clk) begin
    fb_sample <= fb_rdata[32*fb_slot +: 32];
  end

  dpd_index u_index (
    .clk      (clk),
    .sample_i (fb_sample[15:0]),
    .sample_q (fb_sample[31:16]),
    .index    (index)
  );

  // The 12-bit sample rides beside the index pipeline.
  always_ff @(posedge clk) begin
    y12_i[0] <= fb_sample[15:4];
    y12_q[0] <= fb_sample[31:20];
    for (int d = 1; d < 4; d++) begin
      y12_i[d] <= y12_i[d-1];
      y12_q[d] <= y12_q[d-1];
    end
  end

  // POWERS
  // The sample issued before the newest is kept beside it, so that a descending sweep can form it
  // with the envelope of the sample below it, which arrives one cycle later.
  logic signed [11:0] head_i;
  logic signed [11:0] head_q;
  logic signed [11:0] before_i;
  logic signed [11:0] before_q;
  logic [11:0]        power [1:4];     // of the newest sample
  logic [11:0]        previous [1:4];  // of the sample issued before it

  always_ff @(posedge clk) begin
    head_i <= y12_i[3];
    head_q <= y12_q[3];
    before_i <= head_i;
    before_q <= head_q;
    power[1] <= {index, 5'b10000};
    power[2] <= RPOW2[index*12 +: 12];
    power[3] <= RPOW3[index*12 +: 12];
    power[4] <= RPOW4[index*12 +: 12];
    for (int k = 1; k <= 4; k++)
      previous[k] <= power[k];
  end

  // FORMERS
  // Each former makes one tap-0 basis kind per sample: q = 0 the sample, q = 1..4 aligned orders 2..5,
  // q = 5..7 cross orders 2..4 with the envelope of the sample below. Going up, a former takes the newest
  // sample with the envelope of the one before. Going down, it takes the one before with the envelope of
  // the newest.
  logic signed [11:0] target_i;
  logic signed [11:0] target_q;
  logic signed [11:0] weighted_i;
  logic signed [11:0] weighted_q;
  logic [11:0]        weight [FORMERS];
  logic               unity [FORMERS];
  logic               down;
  logic               keep;

  assign target_i = former_down ? before_i : head_i;
  assign target_q = former_down ? before_q : head_q;

  always_comb begin
    for (int f = 0; f < FORMERS; f++) begin
      case (former_kind[3*f +: 3])
        3'd1:    weight[f] = former_down ? previous[1] : power[1];
        3'd2:    weight[f] = former_down ? previous[2] : power[2];
        3'd3:    weight[f] = former_down ? previous[3] : power[3];
        3'd4:    weight[f] = former_down ? previous[4] : power[4];
        3'd5:    weight[f] = former_down ? power[1] : previous[1];
        3'd6:    weight[f] = former_down ? power[2] : previous[2];
        3'd7:    weight[f] = former_down ? power[3] : previous[3];
        default: weight[f] = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    weighted_i <= target_i;
    weighted_q <= target_q;
    down <= former_down;
    keep <= former_keep;
    for (int f = 0; f < FORMERS; f++)
      unity[f] <= (former_kind[3*f +: 3] == 3'd0);
  end

  // The products are Booth trees, one per former and component. Each takes its weight and the
  // sample's Booth digits in the forming cycle and registers the carry-save rows, so the value
  // is ready one cycle later, beside the sample in weighted_i and weighted_q.
  logic [17:0] digits_i;
  logic [17:0] digits_q;
  logic [11:0] scaled_i [FORMERS];
  logic [11:0] scaled_q [FORMERS];

  dpd_booth12 u_digits_i (
    .value  (target_i),
    .digits (digits_i)
  );

  dpd_booth12 u_digits_q (
    .value  (target_q),
    .digits (digits_q)
  );

  for (genvar f = 0; f < FORMERS; f++) begin : g_scale
    dpd_scale12 u_scale_i (
      .clk    (clk),
      .digits (digits_i),
      .weight (weight[f]),
      .scaled (scaled_i[f])
    );

    dpd_scale12 u_scale_q (
      .clk    (clk),
      .digits (digits_q),
      .weight (weight[f]),
      .scaled (scaled_q[f])
    );
  end

  // CHAINS
  // Slot m of a former holds its kind of sample n - m of the current window. Going up, a new value enters
  // slot 0 and the others move one tap on. Going down, it enters slot 2 and they move back. The
  // multiplier's final add meets only the last multiplexer before each entry slot.
  logic [23:0] chain [FORMERS][3];

  for (genvar f = 0; f < FORMERS; f++) begin : g_chain
    logic [23:0] fresh;
    logic [23:0] top_held;
    logic [23:0] bottom_held;
    logic        top_fresh;
    logic        bottom_fresh;

    assign fresh = {scaled_q[f], scaled_i[f]};
    assign top_fresh = !keep && !down && !unity[f];
    assign bottom_fresh = !keep && down && !unity[f];

    always_comb begin
      if (keep)
        top_held = chain[f][0];
      else if (down)
        top_held = chain[f][1];
      else
        top_held = {weighted_q, weighted_i};
      if (keep)
        bottom_held = chain[f][2];
      else if (!down)
        bottom_held = chain[f][1];
      else
        bottom_held = {weighted_q, weighted_i};
    end

    always_ff @(posedge clk) begin
      chain[f][0] <= top_fresh ? fresh : top_held;
      chain[f][2] <= bottom_fresh ? fresh : bottom_held;
      if (!keep)
        chain[f][1] <= down ? chain[f][2] : chain[f][0];
    end
  end

  // REFERENCE SAMPLE
  // z12 history: lane l of an alignment sweep takes the sample l cycles old.
  logic [23:0] z12 [LANES];

  always_ff @(posedge clk) begin
    z12[0] <= {ref_rdata[32*ref_slot+20 +: 12], ref_rdata[32*ref_slot+4 +: 12]};
    for (int l = 1; l < LANES; l++)
      z12[l] <= z12[l-1];
  end

  // LANE OPERANDS
  function automatic logic [23:0] pick(input logic [1:0] former, input logic [1:0] slot);
    logic [23:0] value;
    value = '0;
    for (int f = 0; f < FORMERS; f++) begin
      for (int m = 0; m < 3; m++) begin
        if (former == 2'(f) && slot == 2'(m))
          value = chain[f][m];
      end
    end
    return value;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [10:0] select;
    logic [23:0] x_value;
    logic [23:0] y_value;
    logic [23:0] a_value;
    logic [23:0] b_value;

    assign select = lane_select[11*l +: 11];
    assign x_value = pick(select[1:0], select[3:2]);
    assign y_value = pick(select[5:4], select[7:6]);

    assign a_value = select[8] ? z12[l] : x_value;

    always_comb begin
      case (select[10:9])
        2'd1:    b_value = y_value;
        2'd2:    b_value = z12[0];
        default: b_value = x_value;
      endcase
    end

    assign a_i[12*l +: 12] = a_value[11:0];
    assign a_q[12*l +: 12] = a_value[23:12];
    assign b_i[12*l +: 12] = b_value[11:0];
    assign b_q[12*l +: 12] = b_value[23:12];
  end

endmodule
