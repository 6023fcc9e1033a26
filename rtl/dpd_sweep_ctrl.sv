// Runs the alignment, Gram and right-hand-side sweeps over the captured windows and writes the normal equations.
module dpd_sweep_ctrl #(
  parameter int LANES = 4,
  parameter int FORMERS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 abort,
  input  logic [32:0]          energy,
  input  logic [31:0]          diag_thresh,
  input  logic [22:0]          load_min,
  input  logic [3:0]           load_shift,
  // capture reads
  output logic                 ref_ce,
  output logic [7:0]           ref_addr,
  output logic [1:0]           ref_slot,
  output logic                 fb_ce,
  output logic [7:0]           fb_addr,
  output logic [1:0]           fb_slot,
  // lanes
  output logic [FORMERS*3-1:0] former_kind,
  output logic                 former_down,
  output logic                 former_keep,
  output logic [LANES*11-1:0]  lane_select,
  output logic [LANES-1:0]     op_valid,
  output logic [LANES-1:0]     op_clear,
  input  logic [LANES*40-1:0]  lane_acc_i,
  input  logic [LANES*40-1:0]  lane_acc_q,
  // normal equations
  output logic                 neq_ce,
  output logic                 neq_we,
  output logic [7:0]           neq_addr,
  output logic [127:0]         neq_wdata,
  input  logic [127:0]         neq_rdata,
  // status
  output logic                 busy,
  output logic                 done,
  output logic [4:0]           last_lag,
  output logic [4:0]           last_shift,
  output logic                 norm_weak,     // largest diagonal below DIAG_THRESH
  output logic [5:0]           gram_shift,    // solver operand shift t, signed
  output logic [5:0]           rhs_shift,     // right-hand-side operand shift, signed
  output logic [31:0]          gram_cycles,
  output logic [31:0]          lane_cycles
);

  localparam int ALIGN_SWEEPS = (32 + LANES - 1) / LANES;
  localparam int RHS_SWEEPS   = (24 + LANES - 1) / LANES;
  localparam int DIAG_SWEEPS  = (24 + LANES - 1) / LANES;
  localparam int OFF_SWEEPS   = (276 + LANES - 1) / LANES;
  localparam int CHAIN_SWEEPS = RHS_SWEEPS + DIAG_SWEEPS + OFF_SWEEPS;

  // An alignment sweep streams LANES - 1 samples beyond its 128 for the staggered lags. The other
  // sweeps run as one chain, up and down the window in turn, after three samples of tap history.
  // The writer spends 23 cycles on each lane's metric and must be idle again when the next sweep ends,
  // so six lanes stretch the sweep with idle cycles.
  localparam int METRIC_CYCLES = 23 * LANES;
  localparam int ALIGN_PERIOD  = (METRIC_CYCLES > 127 + LANES) ? METRIC_CYCLES : 127 + LANES;
  localparam int DEPTH        = 20;    // flag pipeline, issue to writer start

  // Stages after the issue of a feedback sample: the former kinds switch at the end of stage 6, the
  // sample is formed from stage 7, its basis values reach the lanes in stage 9 and a lane with start s
  // operates on them in stage 9 + s.
  localparam int KIND_STAGE = 6;
  localparam int FORM_STAGE = 7;
  localparam int LANE_STAGE = 8;
  localparam int OP_STAGE   = 9;

  localparam logic [1:0] PH_ALIGN = 2'd0;
  localparam logic [1:0] PH_DIAG  = 2'd1;
  localparam logic [1:0] PH_OFF   = 2'd2;
  localparam logic [1:0] PH_RHS   = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FILL,
    S_ALIGN,
    S_LAG,
    S_PRIME,
    S_CHAIN,
    S_TAIL
  } seq_t;

  typedef struct packed {
    logic rhs;      // right-hand-side sweep
    logic align;    // alignment sweep
    logic down;     // descending sweep
    logic form;     // the sample is formed and enters the chains
    logic kinds;    // the former kinds switch to the next sweep's
    logic last;     // base window, last sample
    logic window;   // base window, samples 0..N-1
    logic first;    // stream index 0
  } flags_t;

  seq_t        seq;
  logic [6:0]  sweep;
  logic [9:0]  count;
  logic [9:0]  position;
  logic [9:0]  align_base;
  logic [2:0]  fill_count;
  logic        lag_ready;
  logic [4:0]  lag;
  logic        writer_done;
  logic        issue;
  logic        down;
  flags_t      flags_now;
  flags_t [DEPTH:1] pipe;

  // SEQUENCER
  // One feedback sample is issued per cycle; the rest of the path follows from the flag pipeline.
  // Chained sweeps alternate direction. Going up, a sweep issues lag + 3 to lag + 514 and forms each
  // sample as it arrives, with the envelope of the one before. Going down, it issues lag + 510 to lag
  // and forms the sample issued before, whose lower neighbour has just arrived. The first cycle of
  // every later sweep forms nothing: the lanes run its first window on the chains as the sweep before
  // left them, while the issue reads the sample that the next formation pairs with.
  assign issue = (seq == S_ALIGN) || (seq == S_PRIME) || (seq == S_CHAIN);
  assign busy = (seq != S_IDLE);
  assign down = sweep[0];

  always_comb begin
    flags_now = '0;
    if (seq == S_ALIGN) begin
      flags_now.align = 1'b1;
      flags_now.form = 1'b1;
      flags_now.kinds = (count == 10'd0);
      flags_now.first = (count == 10'd0);
      flags_now.window = (count < 10'd128);
      flags_now.last = (count == 10'd127);
    end else if (seq == S_PRIME) begin
      flags_now.form = 1'b1;
      flags_now.kinds = (count == 10'd0);
    end else if (seq == S_CHAIN) begin
      flags_now.rhs = (sweep < 7'(RHS_SWEEPS));
      flags_now.down = down;
      flags_now.form = (count != 10'd0) || (sweep == 7'd0);
      flags_now.kinds = (count == 10'd509) && (sweep != 7'(CHAIN_SWEEPS - 1));
      flags_now.first = (count == 10'd0);
      flags_now.window = 1'b1;
      flags_now.last = (count == 10'd511);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      seq <= S_IDLE;
      sweep <= '0;
      count <= '0;
      position <= '0;
      align_base <= '0;
      fill_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (seq)
        S_IDLE: begin
          if (start) begin
            seq <= S_FILL;
            fill_count <= '0;
          end
        end
        S_FILL: begin
          fill_count <= fill_count + 3'd1;
          if (fill_count == 3'(LANES)) begin
            seq <= S_ALIGN;
            sweep <= '0;
            count <= '0;
            position <= 10'd3;
            align_base <= 10'd3;
          end
        end
        S_ALIGN: begin
          if (count == 10'(ALIGN_PERIOD - 1)) begin
            count <= '0;
            sweep <= sweep + 7'd1;
            position <= align_base + 10'(LANES);
            align_base <= align_base + 10'(LANES);
            if (sweep == 7'(ALIGN_SWEEPS - 1))
              seq <= S_LAG;
          end else begin
            count <= count + 10'd1;
            position <= position + 10'd1;
          end
        end
        S_LAG: begin
          if (lag_ready) begin
            seq <= S_PRIME;
            count <= '0;
            position <= 10'(lag);
          end
        end
        S_PRIME: begin
          position <= position + 10'd1;
          if (count == 10'd2) begin
            seq <= S_CHAIN;
            sweep <= '0;
            count <= '0;
          end else begin
            count <= count + 10'd1;
          end
        end
        S_CHAIN: begin
          if (count == 10'd511) begin
            count <= '0;
            sweep <= sweep + 7'd1;
            position <= down ? position + 10'd3 : position - 10'd3;
            if (sweep == 7'(CHAIN_SWEEPS - 1))
              seq <= S_TAIL;
          end else begin
            count <= count + 10'd1;
            position <= down ? position - 10'd1 : position + 10'd1;
          end
        end
        default: begin
          if (writer_done) begin
            seq <= S_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int k = 1; k <= DEPTH; k++)
        pipe[k] <= '0;
    end else begin
      pipe[1] <= flags_now;
      for (int k = 2; k <= DEPTH; k++)
        pipe[k] <= pipe[k-1];
    end
  end

  assign former_down = pipe[FORM_STAGE].down;
  assign former_keep = !pipe[FORM_STAGE].form;

  // FEEDBACK READ
  // A word is read at each stream or sweep start and whenever the stream enters a new word.
  assign fb_ce = issue && ((count == 10'd0) || (position[1:0] == (flags_now.down ? 2'd3 : 2'd0)));
  assign fb_addr = position[9:2];

  always_ff @(posedge clk) begin
    fb_slot <= position[1:0];
  end

  // REFERENCE READ
  // Read two stages ahead of the lanes, so that z(t) meets the basis values of window t: stream index
  // t for an alignment sweep, the chain's own t for a right-hand-side sweep.
  logic       z_take;
  logic       z_down;
  logic [8:0] z_count;
  logic [8:0] z_index;

  always_comb begin
    z_take = pipe[OP_STAGE-2].window & (pipe[OP_STAGE-2].align | pipe[OP_STAGE-2].rhs);
    z_down = pipe[OP_STAGE-2].down;
    if (pipe[OP_STAGE-2].first)
      z_index = z_down ? 9'd511 : 9'd0;
    else
      z_index = z_down ? z_count - 9'd1 : z_count + 9'd1;
  end

  assign ref_ce = z_take && (pipe[OP_STAGE-2].first || (z_index[1:0] == (z_down ? 2'd3 : 2'd0)));
  assign ref_addr = {1'b0, z_index[8:2]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      z_count <= '0;
    else if (z_take)
      z_count <= z_index;
  end

  always_ff @(posedge clk) begin
    ref_slot <= z_index[1:0];
  end

  // LANE DESCRIPTORS
  // Lane fields: [14] active, [13:11] start, [10:9] b source (0 X, 1 Y, 2 the reference sample), [8] a is
  // the lane's reference sample, [7:6] Y slot, [5:4] Y former, [3:2] X slot, [1:0] X former. A slot is the
  // tap whose value the former's chain holds there. The former kinds of the next sweep are allocated
  // while its entries are walked, one lane per cycle.
  logic [1:0]         fill_phase;
  logic               fill_active;
  logic [4:0]         fill_row;
  logic [4:0]         fill_column;
  logic               fill_step;
  logic [2:0]         fill_lane;
  logic               walked;
  logic [1:0]         walked_phase;
  logic               walked_active;
  logic [4:0]         walked_row;
  logic [4:0]         walked_column;
  logic [2:0]         walked_lane;
  logic [14:0]        fill_desc;
  logic [2:0]         kind_j;
  logic [2:0]         kind_k;
  logic [1:0]         former_j;
  logic [1:0]         former_k;
  logic [2:0]         next_kind [FORMERS];
  logic [2:0]         current_kind [FORMERS];
  logic [FORMERS-1:0] next_used;       // formers the walked sweep has taken so far
  logic [FORMERS-1:0] current_used;    // formers of the sweep on the lanes
  logic [14:0]        next_desc [LANES];
  logic [14:0]        current_desc [LANES];

  assign fill_step = (fill_lane != 3'(LANES));

  dpd_sweep_walk #(.LANES(LANES)) u_fill_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (start && (seq == S_IDLE)),
    .step       (fill_step),
    .phase      (fill_phase),
    .active     (fill_active),
    .phase_last (),
    .lag        (),
    .row        (fill_row),
    .column     (fill_column),
    .entry      ()
  );

  // The walked slot is registered before its kinds are allocated and its fields formed.
  always_ff @(posedge clk) begin
    walked_phase <= fill_phase;
    walked_active <= fill_active;
    walked_row <= fill_row;
    walked_column <= fill_column;
    walked_lane <= fill_lane;
  end

  // Former of a kind: one already holding it, else a former that neither the sweep on the lanes nor
  // the walked sweep uses. Every former forms its kind on every sample, so a kind that stays keeps
  // valid chains, and a new one is formed ahead on a free former from the third last sample of the
  // sweep before. The walk order never puts more kinds in two neighbouring sweeps than there are
  // formers.
  always_comb begin
    logic [FORMERS-1:0] taken;
    kind_j = (walked_phase == PH_ALIGN) ? 3'd0 : walked_row[2:0];
    kind_k = walked_column[2:0];
    taken = current_used | next_used;
    former_j = '0;
    for (int f = FORMERS - 1; f >= 0; f--) begin
      if (!taken[f])
        former_j = 2'(f);
    end
    for (int f = FORMERS - 1; f >= 0; f--) begin
      if (next_kind[f] == kind_j)
        former_j = 2'(f);
    end
    taken[former_j] = 1'b1;
    former_k = '0;
    for (int f = FORMERS - 1; f >= 0; f--) begin
      if (!taken[f])
        former_k = 2'(f);
    end
    for (int f = FORMERS - 1; f >= 0; f--) begin
      if (((2'(f) == former_j) ? kind_j : next_kind[f]) == kind_k)
        former_k = 2'(f);
    end
  end

  function automatic logic [14:0] describe(
    input logic [1:0] phase,
    input logic       active,
    input logic [4:0] j,
    input logic [4:0] k,
    input logic [2:0] lane,
    input logic [1:0] f_j,
    input logic [1:0] f_k
  );
    logic [14:0] desc;
    desc = '0;
    desc[14] = active;
    desc[1:0] = f_j;
    case (phase)
      PH_ALIGN: begin
        desc[13:11] = lane;
        desc[8] = 1'b1;
      end
      PH_DIAG: begin
        desc[3:2] = j[4:3];
      end
      PH_OFF: begin
        desc[3:2] = j[4:3];
        desc[5:4] = f_k;
        desc[7:6] = k[4:3];
        desc[10:9] = 2'd1;
      end
      default: begin
        desc[3:2] = j[4:3];
        desc[10:9] = 2'd2;
      end
    endcase
    return desc;
  endfunction

  assign fill_desc = describe(walked_phase, walked_active, walked_row, walked_column, walked_lane, former_j, former_k);

  // The kinds switch where their first sample is formed, the lane fields where the first window
  // reaches the lanes; the next sweep is walked after the fields have switched.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fill_lane <= 3'(LANES);
      walked <= 1'b0;
      next_used <= '0;
      current_used <= '0;
      for (int f = 0; f < FORMERS; f++) begin
        next_kind[f] <= '0;
        current_kind[f] <= '0;
      end
      for (int l = 0; l < LANES; l++) begin
        next_desc[l] <= '0;
        current_desc[l] <= '0;
      end
    end else begin
      walked <= fill_step;
      if (seq == S_IDLE && start) begin
        fill_lane <= '0;
        next_used <= '0;
        current_used <= '0;
      end else if (pipe[LANE_STAGE].first) begin
        fill_lane <= '0;
        next_used <= '0;
        current_used <= next_used;
      end else begin
        if (fill_step)
          fill_lane <= fill_lane + 3'd1;
        if (walked && walked_active) begin
          next_kind[former_j] <= kind_j;
          next_used[former_j] <= 1'b1;
          if (walked_phase == PH_OFF) begin
            next_kind[former_k] <= kind_k;
            next_used[former_k] <= 1'b1;
          end
        end
      end
      if (walked) begin
        next_desc[LANES-1] <= fill_desc;
        for (int l = 0; l < LANES - 1; l++)
          next_desc[l] <= next_desc[l+1];
      end
      if (pipe[KIND_STAGE].kinds) begin
        for (int f = 0; f < FORMERS; f++)
          current_kind[f] <= next_kind[f];
      end
      if (pipe[LANE_STAGE].first) begin
        for (int l = 0; l < LANES; l++)
          current_desc[l] <= next_desc[l];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FORMERS; f++)
      former_kind[3*f +: 3] = current_kind[f];
  end

  // LANE OPERATIONS AND HOLD
  // Each lane runs its window from its own start, so it takes the base flags that many cycles late.
  logic [LANES*40-1:0] hold_i;
  logic [LANES*40-1:0] hold_q;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    flags_t     tap;
    logic [2:0] last_pipe;

    assign lane_select[11*l +: 11] = current_desc[l][10:0];

    always_comb begin
      tap = '0;
      for (int s = 0; s <= 5; s++) begin
        if (current_desc[l][13:11] == 3'(s))
          tap = pipe[OP_STAGE+s];
      end
    end

    assign op_valid[l] = tap.window & current_desc[l][14];
    assign op_clear[l] = tap.first;

    // The accumulator holds the finished entry from the third edge after its last operation.
    always_ff @(posedge clk) begin
      if (!rst_n || abort)
        last_pipe <= '0;
      else
        last_pipe <= {last_pipe[1:0], tap.window & tap.last};
    end

    logic hold_clk;

    dpd_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (last_pipe[2] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_i[40*l +: 40] <= lane_acc_i[40*l +: 40];
      hold_q[40*l +: 40] <= lane_acc_q[40*l +: 40];
    end
  end

  // WRITER
  typedef enum logic [3:0] {
    W_IDLE,
    W_SCAN,
    W_READ,
    W_WAIT,
    W_DATA,
    W_WRITE,
    W_SHIFT,
    W_METRIC,
    W_PREP,
    W_NORM,
    W_LOAD,
    W_CONV,
    W_ROUND,
    W_RHS
  } writer_t;

  writer_t     writer;
  logic [2:0]  lane_index;
  logic        fixing;
  logic [4:0]  fix_row;
  logic [8:0]  fix_entry;
  logic [1:0]  walk_phase;
  logic        walk_active;
  logic        walk_phase_last;
  logic [4:0]  walk_lag;
  logic [8:0]  walk_entry;
  logic [8:0]  walk_entry_r;
  logic        walk_step;
  logic [32:0] max_diag;
  logic [37:0] best_metric;
  logic [37:0] metric_acc;
  logic [37:0] metric_next;
  logic [18:0] magnitude_i;
  logic [18:0] magnitude_q;
  logic        digit_i;
  logic        digit_q;
  logic [19:0] addend;
  logic [4:0]  metric_step;
  logic [1:0]  shift;
  logic [39:0] held_i;
  logic [39:0] held_q;
  logic [8:0]  write_entry;
  logic [63:0] new_entry;
  logic [63:0] old_entry;
  logic [39:0] source_i;       // operand to convert, from its own register
  logic [39:0] source_q;
  logic [40:0] loaded_source;  // diagonal operand with the loading added
  logic [40:0] loaded_sum;
  logic        fix_rhs;
  logic [2:0]  norm_step;
  logic [32:0] norm_diag;      // largest diagonal after the capture shift
  logic [32:0] loading;
  logic [33:0] loaded_diag;
  logic [32:0] rhs_bits;       // before the capture shift
  logic [30:0] rhs_top;
  logic [5:0]  gram_amount;
  logic [5:0]  rhs_amount;
  logic [5:0]  amount_inverted;
  logic        convert_valid;
  logic [40:0] convert_i;
  logic [40:0] convert_q;
  logic [5:0]  convert_amount;
  logic [45:0] converted;

  dpd_sweep_walk #(.LANES(LANES)) u_write_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (start && (seq == S_IDLE)),
    .step       (walk_step),
    .phase      (walk_phase),
    .active     (walk_active),
    .phase_last (walk_phase_last),
    .lag        (walk_lag),
    .row        (),
    .column     (),
    .entry      (walk_entry)
  );

  // |acc >>> 12| of an alignment sum; the sums stay within 2^30, so 19 bits hold it.
  function automatic logic [18:0] magnitude(input logic [39:0] value);
    logic [27:0] coarse;
    coarse = value[39:12];
    if (coarse[27])
      coarse = -coarse;
    return coarse[18:0];
  endfunction


  // The capture shift is written out as slices. As a shift operator, synthesis shares one shifter
  // between the lane sum and the pass word and puts the lane select in front of the loading add.
  function automatic logic [39:0] capture_shifted(input logic [39:0] value, input logic [1:0] amount);
    case (amount)
      2'd0: return value;
      2'd1: return {value[39], value[39:1]};
      2'd2: return {{2{value[39]}}, value[39:2]};
      default: return {{3{value[39]}}, value[39:3]};
    endcase
  endfunction

  // Spare normal-equation word that holds right-hand-side entry 300 + row at full width until its
  // conversion, because the right-hand side is summed before the diagonal sets the capture shift.
  function automatic logic [7:0] raw_word(input logic [8:0] entry);
    return 8'd192 + 8'(entry - 9'd300);
  endfunction

  function automatic logic [32:0] magnitude33(input logic [39:0] value);
    return 33'(value ^ {40{value[39]}});
  endfunction

  function automatic logic [5:0] bit_length(input logic [33:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 34; b++) begin
      if (value[b])
        length = 6'(b + 1);
    end
    return length;
  endfunction

  // OPERAND CONVERSION
  // Gram entries are stored as the solver's 23-bit operands: off-diagonal entries as they are written,
  // the diagonal (with the loading added) in the pass after the diagonal sweeps, the right-hand side in
  // a pass after the off-diagonal sweeps, once its own shift is known. An operand entry is {18'b0, Q, I}.
  // Every conversion starts from a register, so the lane select and the RAM output stay off the
  // rounding unit's input stage. The source is loaded with the shifted lane sum as a slot is scanned
  // or with the shifted word a pass has read, and a diagonal entry takes one more cycle (W_LOAD) for its
  // loading add. The diagonal and right-hand-side sweeps write their sums from the source too, which is
  // exact because the capture shift is still 0 while they run.
  always_ff @(posedge clk) begin
    if (writer == W_SCAN) begin
      source_i <= capture_shifted(held_i, shift);
      source_q <= capture_shifted(held_q, shift);
    end else if (writer == W_WAIT && fixing && fix_rhs) begin
      source_i <= capture_shifted(neq_rdata[39:0], shift);
      source_q <= capture_shifted(neq_rdata[79:40], shift);
    end else if (writer == W_WAIT && fixing) begin
      source_i <= capture_shifted(old_entry[39:0], shift);
    end
  end

  // Both adds of the writer are prefix trees, because synthesis maps a plain add between two
  // registers to a ripple chain.
  dpd_prefix_add #(.WIDTH(41)) u_load_add (
    .a         (41'($signed(source_i))),
    .b         (41'(loading)),
    .carry_in  (1'b0),
    .sum       (loaded_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (writer == W_LOAD)
      loaded_source <= loaded_sum;
  end

  dpd_prefix_add #(.WIDTH(38)) u_metric_add (
    .a         ({metric_acc[36:0], 1'b0}),
    .b         (38'(addend)),
    .carry_in  (1'b0),
    .sum       (metric_next),
    .carry_out ()
  );

  always_comb begin
    convert_valid = 1'b0;
    convert_i = 41'($signed(source_i));
    convert_q = 41'($signed(source_q));
    convert_amount = gram_amount;
    if (writer == W_READ && !fixing && walk_phase == PH_OFF) begin
      convert_valid = 1'b1;
    end else if (writer == W_CONV && !fix_rhs) begin
      convert_valid = 1'b1;
      convert_i = loaded_source;
      convert_q = '0;
    end else if (writer == W_CONV) begin
      convert_valid = 1'b1;
      convert_i = 41'($signed(source_i[31:0]));
      convert_q = 41'($signed(source_q[31:0]));
      convert_amount = rhs_amount;
    end
  end

  always_ff @(posedge clk)
    amount_inverted <= ~(fix_rhs ? rhs_amount : gram_amount);

  dpd_solver_round #(
    .WIDTH (41),
    .LEFT  (22),
    .TAG   (1)
  ) u_convert (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (convert_valid),
    .in_i               (convert_i),
    .in_q               (convert_q),
    .in_amount          (convert_amount),
    .in_amount_inverted (amount_inverted),
    .in_bump            (1'b0),
    .in_tag             (1'b0),
    .out_valid          (),
    .out_value          (converted),
    .out_tag            ()
  );

  always_comb begin
    held_i = hold_i[39:0];
    held_q = hold_q[39:0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_index == 3'(l)) begin
        held_i = hold_i[40*l +: 40];
        held_q = hold_q[40*l +: 40];
      end
    end
    write_entry = fixing ? fix_entry : walk_entry_r;
    old_entry = write_entry[0] ? neq_rdata[127:64] : neq_rdata[63:0];
    if (fixing || walk_phase == PH_OFF)
      new_entry = {18'd0, converted};
    else
      new_entry = {{24{source_i[39]}}, source_i};
  end

  // The diagonal goes out raw (40 bits in the entry) until the shift is known, then a pass rescales it.
  // An alignment metric (re >> 12)^2 + (im >> 12)^2 takes 19 binary Horner steps, both squares at once,
  // on the digits of the magnitudes from the top; the digit terms are added one cycle ahead of the
  // accumulator, and the finished sum is registered before it is compared with the best, so the walk
  // runs 21 cycles.
  // A slot advances after its metric or write, or at once when its lane was idle.
  logic advance;

  assign digit_i = (metric_step < 5'd19) && magnitude_i[5'd18 - metric_step];
  assign digit_q = (metric_step < 5'd19) && magnitude_q[5'd18 - metric_step];

  assign advance = (writer == W_SCAN && !walk_active) ||
                   (writer == W_METRIC && metric_step == 5'd20) ||
                   (writer == W_WRITE && !fixing);
  assign walk_step = advance;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      writer <= W_IDLE;
      lane_index <= '0;
      fixing <= 1'b0;
      fix_row <= '0;
      fix_entry <= '0;
      max_diag <= '0;
      best_metric <= '0;
      lag <= '0;
      lag_ready <= 1'b0;
      shift <= '0;
      writer_done <= 1'b0;
      fix_rhs <= 1'b0;
      norm_weak <= 1'b0;
      gram_shift <= '0;
      rhs_shift <= '0;
      neq_ce <= 1'b0;
      neq_we <= 1'b0;
      neq_addr <= '0;
    end else if (seq == S_IDLE && start) begin
      writer <= W_IDLE;
      lag_ready <= 1'b0;
      writer_done <= 1'b0;
      max_diag <= '0;
      best_metric <= '0;
      lag <= '0;
      shift <= '0;
    end else begin
      neq_ce <= 1'b0;
      neq_we <= 1'b0;

      if (advance) begin
        if (walk_active && walk_phase == PH_ALIGN && metric_acc > best_metric) begin
          best_metric <= metric_acc;
          lag <= walk_lag;
        end
        if (walk_active && walk_phase == PH_DIAG && source_i[32:0] > max_diag)
          max_diag <= source_i[32:0];
        lane_index <= lane_index + 3'd1;
        if (walk_phase_last && walk_phase == PH_ALIGN)
          lag_ready <= 1'b1;
        if (walk_phase_last && walk_phase == PH_DIAG) begin
          writer <= W_SHIFT;
        end else if (walk_phase_last && walk_phase == PH_OFF) begin
          norm_step <= '0;
          writer <= W_RHS;
        end else if (lane_index == 3'(LANES - 1)) begin
          writer <= W_IDLE;
        end else begin
          writer <= W_PREP;
        end
      end else begin
        case (writer)
          W_IDLE: begin
            lane_index <= '0;
            if (pipe[DEPTH].last)
              writer <= W_SCAN;
          end
          W_SCAN: begin
            if (walk_phase == PH_ALIGN) begin
              writer <= W_METRIC;
              metric_acc <= '0;
              addend <= '0;
              metric_step <= '0;
              magnitude_i <= magnitude(held_i);
              magnitude_q <= magnitude(held_q);
            end else begin
              writer <= W_READ;
              neq_ce <= 1'b1;
              neq_addr <= (walk_phase == PH_RHS) ? raw_word(walk_entry_r) : walk_entry_r[8:1];
            end
          end
          W_METRIC: begin
            metric_acc <= metric_next;
            addend <= 20'(digit_i ? magnitude_i : 19'd0) + 20'(digit_q ? magnitude_q : 19'd0);
            metric_step <= metric_step + 5'd1;
          end
          W_PREP: begin
            writer <= W_SCAN;
          end
          W_READ: begin
            writer <= W_WAIT;
          end
          W_WAIT: begin
            if (fixing) begin
              writer <= fix_rhs ? W_CONV : W_LOAD;
              // The right-hand side reads its target word here, the diagonal already holds it.
              if (fix_rhs) begin
                neq_ce <= 1'b1;
                neq_addr <= fix_entry[8:1];
              end
            end else begin
              writer <= W_DATA;
              neq_ce <= 1'b1;
              neq_we <= 1'b1;
            end
          end
          W_LOAD: begin
            writer <= W_CONV;
          end
          W_CONV: begin
            writer <= W_ROUND;
          end
          W_ROUND: begin
            writer <= W_DATA;
            neq_ce <= 1'b1;
            neq_we <= 1'b1;
          end
          // A pass goes to its next entry straight from the write. Two right-hand-side entries share a
          // target word, and the next entry reads it two cycles after this write.
          W_DATA: begin
            if (!fixing) begin
              writer <= W_WRITE;
            end else if (fix_row == 5'd23) begin
              fixing <= 1'b0;
              writer <= W_IDLE;
              if (fix_rhs)
                writer_done <= 1'b1;
            end else if (fix_rhs) begin
              fix_row <= fix_row + 5'd1;
              fix_entry <= fix_entry + 9'd1;
              writer <= W_READ;
              neq_ce <= 1'b1;
              neq_addr <= raw_word(fix_entry + 9'd1);
            end else begin
              fix_row <= fix_row + 5'd1;
              fix_entry <= fix_entry + 9'd24 - 9'(fix_row);
              writer <= W_READ;
              neq_ce <= 1'b1;
              neq_addr <= 8'((fix_entry + 9'd24 - 9'(fix_row)) >> 1);
            end
          end
          W_SHIFT: begin
            // Smallest shift that brings max(E, largest diagonal) below 2^31. Both are sums of 512 terms
            // of at most 2^23, so they stay within 2^32 and the shift within 2.
            if (energy[32] || max_diag[32])
              shift <= 2'd2;
            else if (energy[31] || max_diag[31])
              shift <= 2'd1;
            else
              shift <= 2'd0;
            norm_step <= '0;
            writer <= W_NORM;
          end
          // Loading and operand shift of the model's normalization, one step a cycle
          W_NORM: begin
            norm_step <= norm_step + 3'd1;
            case (norm_step)
              3'd0: norm_diag <= max_diag >> shift;
              3'd1: begin
                norm_weak <= (norm_diag < 33'(diag_thresh));
                loading <= ((norm_diag >> load_shift) > 33'(load_min)) ? (norm_diag >> load_shift) : 33'(load_min);
              end
              3'd2: loaded_diag <= 34'(norm_diag) + 34'(loading);
              3'd3: gram_shift <= bit_length(loaded_diag) - 6'd22;
              default: begin
                gram_amount <= gram_shift + 6'd22;
                fixing <= 1'b1;
                fix_rhs <= 1'b0;
                fix_row <= '0;
                fix_entry <= '0;
                writer <= W_READ;
                neq_ce <= 1'b1;
                neq_addr <= '0;
              end
            endcase
          end
          W_RHS: begin
            norm_step <= norm_step + 3'd1;
            if (norm_step == 3'd0) begin
              rhs_shift <= ($signed(bit_length({3'd0, rhs_top}) - 6'd22) > $signed(gram_shift + 6'd3)) ?
                           bit_length({3'd0, rhs_top}) - 6'd22 : gram_shift + 6'd3;
            end else begin
              rhs_amount <= rhs_shift + 6'd22;
              fixing <= 1'b1;
              fix_rhs <= 1'b1;
              fix_row <= '0;
              fix_entry <= 9'd300;
              writer <= W_READ;
              neq_ce <= 1'b1;
              neq_addr <= raw_word(9'd300);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Right-hand-side magnitude bits, v for v >= 0 and ~v below. They are gathered before the capture
  // shift is known and shifted afterwards, which is exact because the shifted values fit 32 bits.
  always_ff @(posedge clk) begin
    if (seq == S_IDLE && start) begin
      rhs_bits <= '0;
    end else if (writer == W_DATA && !fixing && walk_phase == PH_RHS) begin
      rhs_bits <= rhs_bits | magnitude33(source_i) | magnitude33(source_q);
    end
  end

  assign rhs_top = 31'(rhs_bits >> shift);

  // The entry number comes from a multiply in the walker, so it is registered; the writer waits one
  // cycle after each step for it.
  always_ff @(posedge clk) begin
    walk_entry_r <= walk_entry;
  end

  // The write data merges the new entry into the word read before it; the read data holds because
  // the RAM is not enabled in between. A right-hand-side sum goes to its spare word whole.
  always_comb begin
    if (!fixing && walk_phase == PH_RHS)
      neq_wdata = {48'd0, source_q, source_i};
    else if (write_entry[0])
      neq_wdata = {new_entry, neq_rdata[63:0]};
    else
      neq_wdata = {neq_rdata[127:64], new_entry};
  end

  // CYCLE COUNTERS
  // An update stays far below 2^17 cycles at any lane count.
  logic [16:0] gram_count;
  logic [16:0] lane_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_count <= '0;
      lane_count <= '0;
      gram_cycles <= '0;
      lane_cycles <= '0;
      last_lag <= '0;
      last_shift <= '0;
    end else begin
      if (seq == S_IDLE) begin
        gram_count <= '0;
        lane_count <= '0;
      end else begin
        if (seq != S_FILL)
          lane_count <= lane_count + 17'd1;
        if (seq == S_CHAIN && sweep >= 7'(RHS_SWEEPS))
          gram_count <= gram_count + 17'd1;
      end
      if (seq == S_TAIL && writer_done) begin
        gram_cycles <= 32'(gram_count);
        lane_cycles <= 32'(lane_count + 17'd1);
        last_lag <= lag;
        last_shift <= 5'(shift);
      end
    end
  end

endmodule
