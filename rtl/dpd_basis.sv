// Basis values of the feedback window for the learning lanes, and the reference samples beside them.
module dpd_basis #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic [127:0]         fb_rdata,      // feedback capture word
  input  logic [1:0]           fb_slot,       // sample of the word, in the cycle after the read
  input  logic [127:0]         ref_rdata,     // reference capture word
  input  logic [1:0]           ref_slot,
  input  logic [8:0]           former_kind,   // basis kind q of each of the three formers
  input  logic [LANES*10-1:0]  lane_select,   // per lane: b source, a source, delay, Y former, X former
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
  logic signed [11:0] head_i;
  logic signed [11:0] head_q;
  logic [11:0]        power [1:4];     // of this sample
  logic [11:0]        previous [1:3];  // of the sample before it, for the cross terms

  always_ff @(posedge clk) begin
    head_i <= y12_i[3];
    head_q <= y12_q[3];
    power[1] <= {index, 5'b10000};
    power[2] <= RPOW2[index*12 +: 12];
    power[3] <= RPOW3[index*12 +: 12];
    power[4] <= RPOW4[index*12 +: 12];
    for (int k = 1; k < 4; k++)
      previous[k] <= power[k];
  end

  // FORMERS
  // Each former makes one tap-0 basis kind per sample: q = 0 the sample, q = 1..4 aligned orders 2..5,
  // q = 5..7 cross orders 2..4 with the previous sample's envelope. A sweep never needs more than three
  // kinds; the weight is selected one stage ahead of the multiply.
  logic signed [11:0] weighted_i;
  logic signed [11:0] weighted_q;
  logic [11:0]        weight [3];
  logic               unity [3];
  logic [23:0]        basis [3];    // {q, i}

  always_ff @(posedge clk) begin
    weighted_i <= head_i;
    weighted_q <= head_q;
    for (int f = 0; f < 3; f++) begin
      unity[f] <= (former_kind[3*f +: 3] == 3'd0);
      case (former_kind[3*f +: 3])
        3'd1:    weight[f] <= power[1];
        3'd2:    weight[f] <= power[2];
        3'd3:    weight[f] <= power[3];
        3'd4:    weight[f] <= power[4];
        3'd5:    weight[f] <= previous[1];
        3'd6:    weight[f] <= previous[2];
        3'd7:    weight[f] <= previous[3];
        default: weight[f] <= '0;
      endcase
    end
  end

  // The products are Booth trees with a prefix final add, one per former and component. The
  // sample's Booth digits are registered beside it, one stage ahead of the multiply.
  logic [17:0] head_digits_i;
  logic [17:0] head_digits_q;
  logic [17:0] digits_i;
  logic [17:0] digits_q;
  logic [11:0] scaled_i [3];
  logic [11:0] scaled_q [3];

  dpd_booth12 u_digits_i (
    .value  (head_i),
    .digits (head_digits_i)
  );

  dpd_booth12 u_digits_q (
    .value  (head_q),
    .digits (head_digits_q)
  );

  always_ff @(posedge clk) begin
    digits_i <= head_digits_i;
    digits_q <= head_digits_q;
  end

  for (genvar f = 0; f < 3; f++) begin : g_scale
    dpd_scale12 u_scale_i (
      .digits (digits_i),
      .weight (weight[f]),
      .scaled (scaled_i[f])
    );

    dpd_scale12 u_scale_q (
      .digits (digits_q),
      .weight (weight[f]),
      .scaled (scaled_q[f])
    );
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      if (unity[f])
        basis[f] <= {weighted_q, weighted_i};
      else
        basis[f] <= {scaled_q[f], scaled_i[f]};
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
  // X is a former's value of the newest sample; Y is one delayed by the tap difference of the entry.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [9:0]  select;
    logic [23:0] x_value;
    logic [23:0] y_now;
    logic [23:0] y_late [1:2];
    logic [23:0] y_value;
    logic [23:0] a_value;
    logic [23:0] b_value;

    assign select = lane_select[10*l +: 10];
    assign x_value = (select[1:0] == 2'd2) ? basis[2] : (select[1:0] == 2'd1) ? basis[1] : basis[0];
    assign y_now = (select[3:2] == 2'd2) ? basis[2] : (select[3:2] == 2'd1) ? basis[1] : basis[0];

    always_ff @(posedge clk) begin
      y_late[1] <= y_now;
      y_late[2] <= y_late[1];
    end

    always_comb begin
      case (select[5:4])
        2'd1:    y_value = y_late[1];
        2'd2:    y_value = y_late[2];
        default: y_value = y_now;
      endcase
      case (select[7:6])
        2'd1:    a_value = y_value;
        2'd2:    a_value = z12[l];
        default: a_value = x_value;
      endcase
      case (select[9:8])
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
