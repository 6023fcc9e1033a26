// Cholesky solve of the normal equations on the lanes, with back substitution and output scaling.
module dpd_solver #(
  parameter int LANES = 4,
  parameter int LANE_DELAY = 4      // edges from a lane op register to the accumulator capture
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [31:0]         diag_thresh,
  input  logic [22:0]         pivot_floor,
  input  logic [22:0]         load_min,
  input  logic [3:0]          load_shift,
  output logic                neq_ce,
  output logic                neq_we,
  output logic [7:0]          neq_addr,
  output logic [127:0]        neq_wdata,
  input  logic [127:0]        neq_rdata,
  output logic [LANES-1:0]    lane_op_valid,
  output logic [LANES-1:0]    lane_op_clear,
  output logic [LANES-1:0]    lane_op_conj,
  output logic [LANES-1:0]    lane_op_shift11,
  output logic [LANES-1:0]    lane_op_negate,
  output logic [12*LANES-1:0] lane_a_i,
  output logic [12*LANES-1:0] lane_a_q,
  output logic [12*LANES-1:0] lane_b_i,
  output logic [12*LANES-1:0] lane_b_q,
  input  logic [40*LANES-1:0] lane_acc_i,
  input  logic [40*LANES-1:0] lane_acc_q,
  output logic                lane_own,
  output logic                coef_valid,
  output logic [4:0]          coef_slot,
  output logic [15:0]         coef_i,
  output logic [15:0]         coef_q,
  output logic                done,
  output logic                weak_flag,
  output logic                pivot_flag
);

  // CONSTANTS
  localparam int LW = (LANES > 4) ? 3 : 2;

  localparam logic [7:0] RHS_WORD = 8'd150;      // B[j] and later C[j] at entry 300 + j
  localparam logic [7:0] COPY_WORD = 8'd162;     // two 12-word copies of the broadcast row
  localparam logic [7:0] INVERSE_WORD = 8'd186;  // (M[j], E[j]) at word 186 + j

  localparam logic [1:0] SELECT_NONE = 2'b00;
  localparam logic [1:0] SELECT_LOW = 2'b10;
  localparam logic [1:0] SELECT_HIGH = 2'b11;

  localparam logic [2:0] EVENT_NONE = 3'd0;
  localparam logic [2:0] EVENT_MAC = 3'd1;
  localparam logic [2:0] EVENT_LOAD = 3'd2;
  localparam logic [2:0] EVENT_SCALE = 3'd3;
  localparam logic [2:0] EVENT_CMP = 3'd4;

  localparam logic [1:0] BANK_NONE = 2'd0;
  localparam logic [1:0] BANK_RESIDUAL = 2'd1;
  localparam logic [1:0] BANK_SCALE = 2'd2;
  localparam logic [1:0] BANK_PIVOT = 2'd3;

  localparam logic [1:0] KIND_OFFDIAG = 2'd0;
  localparam logic [1:0] KIND_DIAG = 2'd1;
  localparam logic [1:0] KIND_RHS = 2'd2;
  localparam logic [1:0] KIND_RAW = 2'd3;

  // HELPERS
  // First NEQ entry of Gram row k: e(k, i) = base(k) + i - k.
  function automatic logic [8:0] row_base(input logic [4:0] k);
    case (k)
      5'd0: return 9'd0;
      5'd1: return 9'd24;
      5'd2: return 9'd47;
      5'd3: return 9'd69;
      5'd4: return 9'd90;
      5'd5: return 9'd110;
      5'd6: return 9'd129;
      5'd7: return 9'd147;
      5'd8: return 9'd164;
      5'd9: return 9'd180;
      5'd10: return 9'd195;
      5'd11: return 9'd209;
      5'd12: return 9'd222;
      5'd13: return 9'd234;
      5'd14: return 9'd245;
      5'd15: return 9'd255;
      5'd16: return 9'd264;
      5'd17: return 9'd272;
      5'd18: return 9'd279;
      5'd19: return 9'd285;
      5'd20: return 9'd290;
      5'd21: return 9'd294;
      5'd22: return 9'd297;
      5'd23: return 9'd299;
      5'd24: return 9'd300;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] gram_entry(input logic [4:0] k, input logic [4:0] i);
    return row_base(k) + 9'(i) - 9'(k);
  endfunction

  // 23-bit operands are kept as {Q, I}.
  function automatic logic [45:0] entry_operand(input logic [63:0] entry);
    return {entry[54:32], entry[22:0]};
  endfunction

  function automatic logic [63:0] operand_entry(input logic [45:0] value);
    return {{9{value[45]}}, value[45:23], {9{value[22]}}, value[22:0]};
  endfunction

  function automatic logic [63:0] word_half(input logic [127:0] word, input logic high);
    return high ? word[127:64] : word[63:0];
  endfunction

  function automatic logic [5:0] bit_length(input logic [32:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 33; b++) begin
      if (value[b])
        length = 6'(b + 1);
    end
    return length;
  endfunction

  // Lane roles of a column batch. Items are rows j+1..24 with the partial pivot of row j+1
  // in the lane after the first batch's rows, so it shares row j+1's operands.
  typedef struct packed {
    logic [4:0]    row0;             // row of lane 0
    logic [LW:0]   rows;             // row lanes 0..rows-1
    logic          has_rhs;          // the last row lane is row 24
    logic          has_pivot;        // lane `rows` carries the partial pivot
    logic [LANES-1:0] row_mask;
    logic [LANES-1:0] mask;
  } batch_t;

  function automatic logic [LW:0] first_rows(input logic [4:0] j);
    int rows;
    rows = 24 - int'(j);
    if (j < 5'd23)
      return (LW+1)'((rows < LANES - 1) ? rows : LANES - 1);
    return (LW+1)'((rows < LANES) ? rows : LANES);
  endfunction

  function automatic logic [4:0] batch_count(input logic [4:0] j);
    int rest;
    rest = 24 - int'(j) - int'(first_rows(j));
    return 5'(1 + (rest + LANES - 1) / LANES);
  endfunction

  function automatic batch_t batch_of(input logic [4:0] j, input logic [4:0] b, input logic [LW:0] first_count);
    batch_t info;
    logic [LANES-1:0] row_mask;
    logic [LANES-1:0] mask;
    int     first;
    int     rows;
    int     row0;
    first = int'(first_count);
    if (b == 5'd0) begin
      row0 = int'(j) + 1;
      rows = first;
    end else begin
      row0 = int'(j) + 1 + first + (int'(b) - 1) * LANES;
      rows = 25 - row0;
      if (rows > LANES)
        rows = LANES;
    end
    info.row0 = 5'(row0);
    info.rows = (LW+1)'(rows);
    info.has_rhs = (row0 + rows - 1 == 24);
    info.has_pivot = (b == 5'd0) && (j < 5'd23);
    for (int l = 0; l < LANES; l++) begin
      row_mask[l] = (l < rows);
      mask[l] = (l < rows) || (info.has_pivot && l == rows);
    end
    info.row_mask = row_mask;
    info.mask = mask;
    return info;
  endfunction

  // CONFIGURATION AND STATUS
  typedef enum logic [3:0] {
    MODE_IDLE,
    MODE_NORM_READ,
    MODE_NORM_WAIT,
    MODE_NORM_WEAK,
    MODE_NORM_LOAD,
    MODE_NORM_SUM,
    MODE_NORM_HIGH,
    MODE_NORM_SHIFT,
    MODE_NORM_RHS,
    MODE_NORM_OUT,
    MODE_PIVOT0,
    MODE_COLUMN,
    MODE_BACK,
    MODE_DRAIN,
    MODE_END
  } mode_t;

  // Column phases, then the steps of the back substitution
  typedef enum logic [2:0] {
    PHASE_RESIDUAL,
    PHASE_SCALE,
    PHASE_CMP,
    PHASE_EARLY,
    PHASE_Y,
    PHASE_SOLVE,
    PHASE_INVERSE,
    PHASE_LAST
  } phase_t;

  typedef enum logic [1:0] {
    PART_LOADS,
    PART_TERMS,
    PART_EVENT
  } part_t;

  mode_t        mode;
  phase_t       phase;
  part_t        part;
  logic [4:0]   column;          // column j, or step s of the back substitution
  logic [4:0]   batch;
  logic [4:0]   term;            // k of a term set, or the index of an early set
  logic [5:0]   norm_count;
  logic [4:0]   early_top;       // highest k of the current early set, 23 - term * (LANES - 1)
  logic [LW:0]  column_first;    // rows in the first batch of the column
  logic [4:0]   column_batches;  // batches of the column
  logic         abort;

  logic signed [31:0] max_diag;
  logic [31:0]  rhs_bits;
  logic [31:0]  loading;
  logic [32:0]  loaded_max;
  logic [16:0]  loaded_low;
  logic [31:0]  shifted_diag;      // D >> LOAD_SHIFT
  logic         below_threshold;   // D < DIAG_THRESH, registered while the reads land
  logic signed [5:0] gram_shift;   // t
  logic signed [5:0] rhs_shift;    // tb
  logic signed [5:0] rhs_length;   // bitlength of the largest RHS magnitude - 22
  logic [5:0]   gram_amount;       // converter amounts, shift + 22
  logic [5:0]   rhs_amount;
  logic [5:0]   out_amount;        // 7 - (tb - t - 3) + 22
  logic [5:0]   floor_shift;       // PIVOT_FLOOR, limited to 63
  logic signed [22:0] pivot_diagonal [2];  // loaded diagonal of each pivot, by parity

  // ITEMS
  // The generator turns the step counters into one item every third cycle: a list of up to
  // three ranges of consecutive NEQ words, read one per slot, and the lane group that the last
  // read (or the item alone) starts. The emitter walks the current item while the next waits.
  localparam logic [2:0] ROUTE_DIAG = 3'd1;
  localparam logic [2:0] ROUTE_RHS = 3'd2;
  localparam logic [2:0] ROUTE_LOADS = 3'd3;
  localparam logic [2:0] ROUTE_TERMS = 3'd4;
  localparam logic [2:0] ROUTE_BACK = 3'd5;
  localparam logic [2:0] ROUTE_INVERSE = 3'd6;

  localparam logic [1:0] WAIT_COLUMN = 2'd1;      // factors of a column are in the RAM
  localparam logic [1:0] WAIT_SOLUTION = 2'd2;    // C[value] is in the RAM
  localparam logic [1:0] WAIT_TAKEN = 2'd3;       // C[value] has left the rounding unit

  typedef struct packed {
    logic             valid;
    logic             reads;
    logic [2:0][7:0]  first;
    logic [2:0][7:0]  last;
    logic [2:0]       used;
    logic [2:0]       route;
    logic [8:0]       b_base;        // lane l takes entry b_base + l for l < b_count
    logic [LW:0]      b_count;
    logic [8:0]       a_base;        // back a entries, in-place X, or the diagonal entry
    logic             x_copy;        // X in the low entry of range 0, the high entry kept
    logic             x_place;
    logic             rhs_valid;
    logic [LW-1:0]    rhs_lane;
    logic [8:0]       rhs_entry;
    logic [1:0]       rhs_kind;
    logic             pivot_valid;
    logic [LW-1:0]    pivot_lane;
    logic [8:0]       pivot_entry;
    logic [1:0]       partner;
    logic [7:0]       partner_word;
    logic [2:0]       event_type;
    logic [LANES-1:0] clear;
    logic [1:0]       bank;
    logic             from_hold;
    logic             back;
    logic             has_pivot;
    logic             copy;
    logic             forward;
    logic [4:0]       column;
    logic [4:0]       term;
    logic [4:0]       batch;
    logic [LANES-1:0] mask;
    logic [LANES-1:0] capture_mask;
    batch_t           info;
    logic [1:0]       wait_kind;
    logic [4:0]       wait_value;
  } item_t;

  item_t        item_current;
  item_t        item_next;
  item_t        generated;

  // Step context in two registered stages from the counters; the generator uses it two cycles
  // after the counters move.
  batch_t       context_info;
  logic [4:0]   context_batches;
  logic [8:0]   context_base_term;
  logic [8:0]   context_base_column;
  logic [8:0]   context_base_next;
  logic [8:0]   context_base_second;  // row_base(term + 1) and row_base(term + 2)
  logic [8:0]   context_base_third;
  logic [4:0]   context_early_sets;
  logic [4:0]   context_early_top;
  logic [4:0]   context_early_bottom;
  logic [8:0]   context_x_entry;       // the second stage: NEQ entries of the step
  logic [8:0]   context_term_first;
  logic [8:0]   context_term_last;
  logic [8:0]   context_column_first;
  logic [8:0]   context_column_last;
  logic [8:0]   context_back_first;
  logic [8:0]   context_back_last;
  logic [LW:0]  context_plain;
  logic [1:0]   context_age;           // cycles since the counters last moved
  logic         context_fresh;
  logic         generate_item;
  logic         generator_mode;
  logic         item_advance;
  logic         take_next;

  localparam int BULK = LANES - 1;   // lanes of a back dot product; the last lane scales

  always_ff @(posedge clk) begin
    int n;
    int top;
    n = 22 - int'(column);
    top = int'(early_top);
    context_info <= batch_of(column, batch, column_first);
    context_batches <= column_batches;
    context_base_term <= row_base(term);
    context_base_column <= row_base(column);
    context_base_next <= row_base(column + 5'd1);
    context_base_second <= row_base(term + 5'd1);
    context_base_third <= row_base(term + 5'd2);
    context_early_sets <= (column < 5'd22) ? 5'((n + BULK - 1) / BULK) : 5'd0;
    context_early_top <= 5'(top);
    context_early_bottom <= (top - (BULK - 1) > int'(column) + 2) ? 5'(top - (BULK - 1)) : column + 5'd2;
  end

  always_ff @(posedge clk) begin
    logic [LW:0] plain;
    logic [4:0]  last_row;
    plain = context_info.rows - (LW+1)'(context_info.has_rhs);
    last_row = context_info.row0 + 5'(plain) - 5'd1;
    context_plain <= plain;
    context_x_entry <= context_base_term + 9'(column) - 9'(term);
    context_term_first <= context_base_term + 9'(context_info.row0) - 9'(term);
    context_term_last <= context_base_term + 9'(last_row) - 9'(term);
    context_column_first <= context_base_column + 9'(context_info.row0) - 9'(column);
    context_column_last <= context_base_column + 9'(last_row) - 9'(column);
    context_back_first <= context_base_column + 9'(context_early_bottom) - 9'(column);
    context_back_last <= context_base_column + 9'(context_early_top) - 9'(column);
  end

  assign generator_mode = (mode == MODE_NORM_READ) || (mode == MODE_PIVOT0) || (mode == MODE_COLUMN) || (mode == MODE_BACK);
  assign take_next = item_advance || !item_current.valid;
  assign context_fresh = (context_age == 2'd2);
  // The generator fills the next item only once it is empty, so its timing does not depend on
  // the emitter's decision in the same cycle.
  assign generate_item = generator_mode && context_fresh && !abort && !item_next.valid;

  // Generator
  always_comb begin
    batch_t     b;
    logic [8:0] first_entry;
    logic [8:0] last_entry;
    logic [8:0] x_entry;
    logic [LW:0] plain;
    logic [4:0] bottom;
    logic [4:0] count;
    logic [LANES-1:0] lanes;
    generated = '0;
    lanes = '0;
    generated.valid = 1'b1;
    generated.column = column;
    generated.term = term;
    generated.batch = batch;
    b = context_info;
    generated.info = b;
    plain = context_plain;
    first_entry = '0;
    last_entry = '0;
    x_entry = context_x_entry;
    bottom = '0;
    count = '0;
    case (mode)
      // Three diagonal words an item, then the twelve RHS words as one range
      MODE_NORM_READ: begin
        generated.reads = 1'b1;
        if (norm_count < 6'd24) begin
          generated.route = ROUTE_DIAG;
          generated.a_base = context_base_term;
          generated.b_base = context_base_second;
          generated.rhs_entry = context_base_third;
          generated.used = 3'b111;
          generated.first[0] = context_base_term[8:1];
          generated.first[1] = context_base_second[8:1];
          generated.first[2] = context_base_third[8:1];
          generated.last = generated.first;
        end else begin
          generated.route = ROUTE_RHS;
          generated.used[0] = 1'b1;
          generated.first[0] = RHS_WORD;
          generated.last[0] = RHS_WORD + 8'd11;
        end
      end
      MODE_PIVOT0: begin
        generated.column = 5'd31;     // pivot column + 1 wraps to 0
        if (part == PART_LOADS) begin
          generated.reads = 1'b1;
          generated.used[0] = 1'b1;
          generated.route = ROUTE_LOADS;
          generated.pivot_valid = 1'b1;
          generated.pivot_entry = 9'd0;
        end else begin
          generated.event_type = EVENT_LOAD;
          generated.clear = LANES'(1);
          generated.bank = BANK_PIVOT;
          generated.mask = LANES'(1);
          generated.has_pivot = 1'b1;
        end
      end
      MODE_COLUMN: begin
        generated.mask = b.mask;
        generated.capture_mask = b.mask;
        case (phase)
          PHASE_RESIDUAL: begin
            if (part == PART_LOADS) begin
              first_entry = context_column_first;
              last_entry = context_column_last;
              generated.reads = 1'b1;
              generated.route = ROUTE_LOADS;
              generated.b_base = first_entry;
              generated.b_count = plain;
              generated.used[0] = (plain != '0);
              generated.first[0] = first_entry[8:1];
              generated.last[0] = last_entry[8:1];
              generated.pivot_valid = b.has_pivot;
              generated.pivot_lane = LW'(b.rows);
              generated.pivot_entry = context_base_next;
              generated.used[1] = b.has_pivot;
              generated.first[1] = context_base_next[8:1];
              generated.last[1] = context_base_next[8:1];
              generated.rhs_valid = b.has_rhs;
              generated.rhs_lane = LW'(b.rows - 1'b1);
              generated.rhs_entry = 9'd300 + 9'(column);
              generated.rhs_kind = KIND_RHS;
              generated.used[2] = b.has_rhs;
              generated.first[2] = RHS_WORD + 8'(column[4:1]);
              generated.last[2] = generated.first[2];
              generated.partner = column[0] ? SELECT_LOW : SELECT_HIGH;
              generated.partner_word = RHS_WORD + 8'(column[4:1]);
              // The row-24 load keeps the other entry of its word for the factor write, so it
              // waits until the previous column's row-24 write has used that register.
              if (b.has_rhs && column != 5'd0) begin
                generated.wait_kind = WAIT_COLUMN;
                generated.wait_value = column - 5'd1;
              end
            end else if (part == PART_TERMS) begin
              first_entry = context_term_first;
              last_entry = context_term_last;
              generated.reads = 1'b1;
              generated.route = ROUTE_TERMS;
              generated.b_base = first_entry;
              generated.b_count = plain;
              generated.a_base = x_entry;
              if (batch == 5'd0) begin
                generated.x_place = 1'b1;
                generated.used[0] = 1'b1;
                generated.first[0] = x_entry[8:1];
                generated.last[0] = (plain != '0) ? last_entry[8:1] : x_entry[8:1];
              end else begin
                generated.x_copy = !term[0];
                generated.used[0] = !term[0];
                generated.first[0] = COPY_WORD + (column[0] ? 8'd12 : 8'd0) + 8'(term[4:1]);
                generated.last[0] = generated.first[0];
                generated.used[1] = (plain != '0);
                generated.first[1] = first_entry[8:1];
                generated.last[1] = last_entry[8:1];
              end
              generated.rhs_valid = b.has_rhs;
              generated.rhs_lane = LW'(b.rows - 1'b1);
              generated.rhs_entry = 9'd300 + 9'(term);
              generated.used[2] = b.has_rhs;
              generated.first[2] = RHS_WORD + 8'(term[4:1]);
              generated.last[2] = generated.first[2];
              generated.event_type = EVENT_MAC;
              generated.clear = (term == 5'd0) ? b.mask : '0;
              generated.from_hold = (batch != 5'd0) && term[0];
              generated.has_pivot = b.has_pivot;
              generated.pivot_lane = LW'(b.rows);
              generated.copy = (batch == 5'd0) && (column != 5'd23);
              // Factors of the previous column must be in the RAM before their words are read.
              if (term == column - 5'd1) begin
                generated.wait_kind = WAIT_COLUMN;
                generated.wait_value = column - 5'd1;
              end
            end else begin
              generated.event_type = EVENT_LOAD;
              generated.clear = (column == 5'd0) ? b.mask : '0;
              generated.bank = BANK_RESIDUAL;
              generated.has_pivot = b.has_pivot;
              generated.pivot_lane = LW'(b.rows);
            end
          end
          PHASE_SCALE: begin
            generated.b_base = context_column_first;
            generated.event_type = EVENT_SCALE;
            generated.clear = b.row_mask;
            generated.bank = BANK_SCALE;
            generated.mask = b.row_mask;
            generated.capture_mask = b.row_mask;
          end
          default: begin
            generated.event_type = EVENT_CMP;
            generated.clear = LANES'(1);
            generated.bank = BANK_PIVOT;
            generated.mask = LANES'(1);
          end
        endcase
      end
      MODE_BACK: begin
        generated.back = 1'b1;
        case (phase)
          PHASE_EARLY: begin
            // Terms k = s+2..23 in sets of BULK lanes from the top, lane l on k = bottom + l
            bottom = context_early_bottom;
            count = context_early_top - bottom + 5'd1;
            first_entry = context_back_first;
            generated.reads = 1'b1;
            generated.route = ROUTE_BACK;
            generated.a_base = first_entry;
            generated.b_base = 9'd300 + 9'(bottom);
            generated.b_count = (LW+1)'(count);
            generated.used[0] = 1'b1;
            generated.first[0] = first_entry[8:1];
            generated.last[0] = context_back_last[8:1];
            generated.used[1] = 1'b1;
            generated.first[1] = 8'((9'd300 + 9'(bottom)) >> 1);
            generated.last[1] = 8'((9'd300 + 9'(context_early_top)) >> 1);
            generated.event_type = EVENT_MAC;
            for (int l = 0; l < LANES; l++)
              lanes[l] = (l < int'(count));
            generated.mask = lanes;
            generated.clear = (term == 5'd0) ? lanes : '0;
            generated.wait_kind = WAIT_SOLUTION;
            generated.wait_value = column + 5'd2;
          end
          PHASE_Y: begin
            generated.reads = 1'b1;
            generated.route = ROUTE_LOADS;
            generated.rhs_valid = 1'b1;
            generated.rhs_lane = '0;
            generated.rhs_entry = 9'd300 + 9'(column);
            generated.rhs_kind = KIND_RAW;
            generated.used[0] = 1'b1;
            generated.first[0] = RHS_WORD + 8'(column[4:1]);
            generated.last[0] = generated.first[0];
            generated.partner = column[0] ? SELECT_LOW : SELECT_NONE;
            generated.partner_word = generated.first[0];
            if (column == 5'd23) begin
              generated.wait_kind = WAIT_COLUMN;
              generated.wait_value = 5'd23;
            end
          end
          PHASE_RESIDUAL: begin
            // LOAD of y[s] on lane 0; it clears lane 0 when no early set did.
            generated.event_type = EVENT_LOAD;
            generated.mask = LANES'(1);
            generated.clear = (context_early_sets == 5'd0) ? LANES'(1) : '0;
            if (column == 5'd23) begin
              generated.bank = BANK_RESIDUAL;
              generated.capture_mask = LANES'(1);
            end
          end
          PHASE_SOLVE: begin
            // Scale of step s + 1 on the last lane
            generated.event_type = EVENT_SCALE;
            generated.column = column + 5'd1;
            generated.mask = LANES'(1) << (LANES - 1);
            generated.clear = generated.mask;
            generated.capture_mask = generated.mask;
            generated.bank = BANK_SCALE;
          end
          PHASE_INVERSE: begin
            // (M, E)[s], and L[s+1][s] for lane 0 of the last term (none for step 23)
            first_entry = context_base_column + 9'd1;
            generated.reads = 1'b1;
            generated.route = ROUTE_INVERSE;
            generated.a_base = first_entry;
            generated.b_count = (LW+1)'(column != 5'd23);
            generated.used[0] = (column != 5'd23);
            generated.first[0] = first_entry[8:1];
            generated.last[0] = first_entry[8:1];
            generated.used[1] = 1'b1;
            generated.first[1] = INVERSE_WORD + 8'(column);
            generated.last[1] = generated.first[1];
            generated.partner_word = generated.first[1];
          end
          default: begin
            // The term of C[s+1], last, on lane 0; its group ends the dot product. C[s+1] is
            // taken straight from the rounding unit and L[s+1][s] was read with (M, E)[s].
            generated.back = 1'b1;
            generated.forward = 1'b1;
            generated.event_type = EVENT_MAC;
            generated.mask = LANES'(1);
            generated.bank = BANK_RESIDUAL;
            lanes = '0;
            for (int l = 0; l < LANES - 1; l++)
              lanes[l] = (l == 0) || (l < 22 - int'(column));
            generated.capture_mask = lanes;
            generated.wait_kind = WAIT_TAKEN;
            generated.wait_value = column + 5'd1;
          end
        endcase
      end
      default: begin
        generated.valid = 1'b0;
      end
    endcase
  end

  // Step counters advance as each item is generated.
  logic weak_found;
  logic norm_reads_done;
  logic drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      phase <= PHASE_RESIDUAL;
      part <= PART_LOADS;
      column <= '0;
      batch <= '0;
      term <= '0;
      norm_count <= '0;
      context_age <= '0;
      weak_found <= 1'b0;
    end else if (abort) begin
      mode <= MODE_IDLE;
      context_age <= '0;
    end else begin
      if (generate_item)
        context_age <= '0;
      else if (context_age != 2'd2)
        context_age <= context_age + 2'd1;
      if (generate_item) begin
        case (mode)
          MODE_NORM_READ: begin
            norm_count <= norm_count + 6'd3;
            term <= term + 5'd3;
            if (norm_count == 6'd24)
              mode <= MODE_NORM_WAIT;
          end
          MODE_PIVOT0: begin
            if (part == PART_LOADS) begin
              part <= PART_EVENT;
            end else begin
              mode <= MODE_COLUMN;
              phase <= PHASE_RESIDUAL;
              part <= PART_LOADS;
              batch <= '0;
              term <= '0;
            end
          end
          MODE_COLUMN: begin
            case (phase)
              PHASE_RESIDUAL: begin
                if (part == PART_LOADS) begin
                  if (column == 5'd0)
                    part <= PART_EVENT;
                  else
                    part <= PART_TERMS;
                  term <= '0;
                end else if (part == PART_TERMS) begin
                  if (term == column - 5'd1)
                    part <= PART_EVENT;
                  else
                    term <= term + 5'd1;
                end else begin
                  part <= PART_LOADS;
                  if (batch == 5'd0 && context_batches > 5'd1) begin
                    batch <= 5'd1;
                  end else begin
                    phase <= PHASE_SCALE;
                    if (batch != 5'd0)
                      batch <= batch - 5'd1;
                  end
                end
              end
              PHASE_SCALE: begin
                if (batch + 5'd2 < context_batches) begin
                  phase <= PHASE_RESIDUAL;
                  batch <= batch + 5'd2;
                  part <= PART_LOADS;
                end else if (batch + 5'd1 < context_batches) begin
                  batch <= batch + 5'd1;
                end else if (column != 5'd23) begin
                  phase <= PHASE_CMP;
                end else begin
                  mode <= MODE_BACK;
                  phase <= PHASE_INVERSE;
                  term <= '0;
                  batch <= '0;
                end
              end
              default: begin
                column <= column + 5'd1;
                column_first <= first_rows(column + 5'd1);
                column_batches <= batch_count(column + 5'd1);
                phase <= PHASE_RESIDUAL;
                part <= PART_LOADS;
                batch <= '0;
                term <= '0;
              end
            endcase
          end
          MODE_BACK: begin
            // Step s: y[s], early sets, the LOAD of y[s], the scale of step s + 1, (M, E)[s], the
            // last term. Step 23 has only (M, E), y and the LOAD; step 0 is followed by its scale.
            case (phase)
              PHASE_EARLY: begin
                if (term + 5'd1 == context_early_sets) begin
                  phase <= PHASE_RESIDUAL;
                end else begin
                  term <= term + 5'd1;
                  early_top <= early_top - 5'(BULK);
                end
              end
              PHASE_Y: begin
                term <= '0;
                early_top <= 5'd23;
                if (context_early_sets != 5'd0)
                  phase <= PHASE_EARLY;
                else
                  phase <= PHASE_RESIDUAL;
              end
              PHASE_RESIDUAL: begin
                if (column == 5'd23) begin
                  column <= 5'd22;
                  term <= '0;
                  phase <= PHASE_Y;
                end else begin
                  phase <= PHASE_SOLVE;
                end
              end
              PHASE_SOLVE: begin
                if (column == 5'd31)
                  mode <= MODE_DRAIN;
                else
                  phase <= PHASE_INVERSE;
              end
              PHASE_INVERSE: begin
                if (column == 5'd23)
                  phase <= PHASE_Y;
                else
                  phase <= PHASE_LAST;
              end
              default: begin
                term <= '0;
                if (column == 5'd0) begin
                  column <= 5'd31;
                  phase <= PHASE_SOLVE;
                end else begin
                  column <= column - 5'd1;
                  phase <= PHASE_Y;
                end
              end
            endcase
          end
          default: begin
          end
        endcase
      end

      // Normalization arithmetic, one step per cycle once the reads have landed
      case (mode)
        MODE_IDLE: begin
          if (start) begin
            mode <= MODE_NORM_READ;
            norm_count <= '0;
            column <= '0;
            column_first <= first_rows(5'd0);
            column_batches <= batch_count(5'd0);
            batch <= '0;
            term <= '0;
            phase <= PHASE_RESIDUAL;
            part <= PART_LOADS;
            weak_found <= 1'b0;
          end
        end
        MODE_NORM_WAIT: begin
          if (norm_reads_done)
            mode <= MODE_NORM_WEAK;
        end
        MODE_NORM_WEAK: begin
          if (below_threshold) begin
            weak_found <= 1'b1;
            mode <= MODE_END;
          end else begin
            mode <= MODE_NORM_LOAD;
          end
        end
        MODE_NORM_LOAD: mode <= MODE_NORM_SUM;
        MODE_NORM_SUM: mode <= MODE_NORM_HIGH;
        MODE_NORM_HIGH: mode <= MODE_NORM_SHIFT;
        MODE_NORM_SHIFT: mode <= MODE_NORM_RHS;
        MODE_NORM_RHS: mode <= MODE_NORM_OUT;
        MODE_NORM_OUT: begin
          mode <= MODE_PIVOT0;
          part <= PART_LOADS;
          term <= '0;
        end
        MODE_DRAIN: begin
          if (drain_done)
            mode <= MODE_END;
        end
        MODE_END: mode <= MODE_IDLE;
        default: begin
        end
      endcase
    end
  end

  // Current and next item
  logic item_clear;
  logic item_current_clk;
  logic item_next_clk;

  assign item_clear = !rst_n || abort || (start && mode == MODE_IDLE);

  dpd_clock_gate u_item_current_gate (
    .clk         (clk),
    .enable      (item_clear || take_next),
    .test_enable (scan_en),
    .gclk        (item_current_clk)
  );

  dpd_clock_gate u_item_next_gate (
    .clk         (clk),
    .enable      (item_clear || take_next || generate_item),
    .test_enable (scan_en),
    .gclk        (item_next_clk)
  );

  always_ff @(posedge item_current_clk) begin
    if (item_clear)
      item_current.valid <= 1'b0;
    else
      item_current <= item_next;
  end

  // EMITTER
  typedef struct packed {
    logic                  read;
    logic [LANES-1:0][1:0] a_select;
    logic [LANES-1:0][1:0] b_select;
    logic [LANES-1:0][1:0] load_select;
    logic [LANES-1:0][1:0] load_kind;
    logic [1:0]            x_select;
    logic                  x_hold;
    logic [1:0]            partner;
    logic                  inverse;
    logic [1:0]            norm_diag;
    logic                  norm_rhs;
    logic [2:0]            event_type;
    logic [LANES-1:0]      clear;
    logic [1:0]            bank;
    logic                  from_hold;
    logic                  back;
    logic                  has_pivot;
    logic [LW-1:0]         pivot_lane;
    logic                  copy;
    logic                  rset;        // r set of a scale group
    logic                  forward;     // lane 0's b operand is the solution just taken
    logic [4:0]            column;
    logic [4:0]            term;
    logic [LANES-1:0]      mask;
  } tag_t;

  tag_t         slot_tag;
  tag_t         tag_1;
  tag_t         tag_2;
  tag_t         tag_3;             // a group starts one cycle after its last word has landed
  logic [LANES-1:0] source_pivot;  // lane is the pivot lane of the group in tag_3
  logic [LANES-1:0] source_x;      // lane takes the broadcast X
  tag_t         read_tag;
  logic [LANES-1:0][1:0] a_selects;
  logic [LANES-1:0][1:0] b_selects;
  logic [LANES-1:0][1:0] load_selects;
  logic [LANES-1:0][1:0] load_kinds;
  logic [LANES-1:0][1:0] dispatch_load_select;
  logic [LANES-1:0][1:0] dispatch_load_kind;

  logic [LANES-1:0] emit_load_mask;       // lanes that the emitted read loads
  logic [LANES-1:0] dispatch_load_mask;   // lanes that the dispatched word loads
  logic [LANES-1:0] dispatch_raw_mask;    // ... without conversion

  assign dispatch_load_select = tag_2.load_select;
  assign dispatch_load_kind = tag_2.load_kind;

  for (genvar l = 0; l < LANES; l++) begin : g_load_mask
    assign emit_load_mask[l] = load_selects[l][1];
    assign dispatch_load_mask[l] = dispatch_load_select[l][1];
    assign dispatch_raw_mask[l] = (dispatch_load_kind[l] == KIND_RAW);
  end
  logic [127:0] read_word;

  logic [1:0]   range_index;
  logic [7:0]   cursor;
  logic         list_active;
  logic         list_ready;
  logic         event_allowed;
  logic         event_only;
  logic [2:0]   item_used;
  logic [2:0][7:0] item_first;
  logic [2:0][7:0] item_last;
  logic         start_exists;
  logic [1:0]   start_index;
  logic [7:0]   start_position;
  logic         start_last;
  logic [1:0]   start_next_range;
  logic [7:0]   start_next_cursor;
  logic [1:0]   position_index;
  logic [7:0]   position;
  logic         have_read;
  logic         current_last;
  logic         emit_read;
  logic         emit_event;
  logic [1:0]   next_range_index;
  logic [7:0]   next_cursor;

  logic [1:0]   last_length;
  logic [1:0]   event_gap;
  logic [1:0]   reserved_residual;  // emitted residual groups not yet served
  logic         residual_serving;
  logic         reserved_scale;
  logic         reserved_pivot;
  logic [LANES-1:0] load_outstanding;
  // Two sets of r, by batch parity (or step parity), so a batch's residuals can be taken
  // before the previous batch's scale has been issued.
  logic         residual_full [2];
  logic [4:0]   residual_batch [2];
  logic         residual_back [2];
  logic [4:0]   residual_column [2];
  logic         item_set;
  logic         inverse_valid;
  logic [4:0]   inverse_index;
  logic         inverse_back;
  logic [21:0]  inverse_mantissa;
  logic [3:0]   inverse_exponent;
  logic         next_valid;        // L[j+1][j] for the pivot completion
  logic [4:0]   next_column;
  logic [45:0]  next_factor;
  logic [4:0]   written_column;    // last column whose row-24 factor reached the RAM
  logic         written_valid;
  logic [4:0]   written_solution;  // last C[j] that reached the RAM
  logic         solution_valid;
  logic [4:0]   taken_solution;    // last C[j] out of the rounding unit
  logic         taken_solution_valid;
  logic [45:0]  last_solution;
  logic         write_any;

  assign event_only = item_current.valid && !item_current.reads;
  assign item_used = item_current.used;
  assign item_first = item_current.first;
  assign item_last = item_current.last;
  assign item_set = item_current.back ? item_current.column[0] : item_current.batch[0];

  // Interlocks
  always_comb begin
    event_allowed = (event_gap >= last_length);
    case (item_current.bank)
      // A second residual group may go out while the first is being served, because its
      // capture comes at least 11 cycles later and a residual service never stalls.
      BANK_RESIDUAL: if (reserved_residual == 2'd2 || (reserved_residual == 2'd1 && !residual_serving)) event_allowed = 1'b0;
      BANK_SCALE: if (reserved_scale) event_allowed = 1'b0;
      BANK_PIVOT: if (reserved_pivot) event_allowed = 1'b0;
      default: begin
      end
    endcase
    case (item_current.event_type)
      EVENT_LOAD: begin
        if (load_outstanding != '0)
          event_allowed = 1'b0;
      end
      EVENT_SCALE: begin
        if (!residual_full[item_set] || residual_back[item_set] != item_current.back ||
            residual_column[item_set] != item_current.column ||
            (!item_current.back && residual_batch[item_set] != item_current.batch))
          event_allowed = 1'b0;
        if (!inverse_valid || inverse_index != item_current.column || inverse_back != item_current.back)
          event_allowed = 1'b0;
      end
      EVENT_CMP: begin
        if (!next_valid || next_column != item_current.column)
          event_allowed = 1'b0;
      end
      default: begin
      end
    endcase

    case (item_current.wait_kind)
      WAIT_COLUMN: list_ready = written_valid && (written_column == item_current.wait_value);
      WAIT_SOLUTION: list_ready = solution_valid && (written_solution == item_current.wait_value);
      WAIT_TAKEN: list_ready = taken_solution_valid && (taken_solution == item_current.wait_value);
      default: list_ready = 1'b1;
    endcase
  end

  // First word of the next item
  always_ff @(posedge item_current_clk) begin
    logic       exists;
    logic [1:0] index;
    logic [7:0] first_word;
    exists = 1'b0;
    index = 2'd0;
    for (int r = 2; r >= 0; r--) begin
      if (item_next.used[r]) begin
        exists = 1'b1;
        index = 2'(r);
      end
    end
    first_word = item_next.first[index];
    start_exists <= exists;
    start_index <= index;
    start_position <= first_word;
    start_last <= 1'b1;
    start_next_range <= index;
    start_next_cursor <= first_word;
    if (first_word != item_next.last[index]) begin
      start_last <= 1'b0;
      start_next_cursor <= first_word + 8'd1;
    end else begin
      for (int r = 2; r >= 0; r--) begin
        if (r > int'(index) && item_next.used[r] &&
            !(item_next.first[r] == first_word && item_next.last[r] == first_word)) begin
          start_last <= 1'b0;
          start_next_range <= 2'(r);
          start_next_cursor <= (item_next.first[r] == first_word) ? first_word + 8'd1 : item_next.first[r];
        end
      end
    end
  end

  always_ff @(posedge item_next_clk) begin
    if (item_clear)
      item_next.valid <= 1'b0;
    else if (generate_item)
      item_next <= generated;
    else
      item_next.valid <= 1'b0;
  end

  // Position of this slot's read
  // The first word of an item and its successor are worked out as the item is loaded, so that
  // only the cursor compares remain in front of the emit decision.
  always_comb begin
    position_index = list_active ? range_index : start_index;
    position = list_active ? cursor : start_position;
    have_read = item_current.valid && item_current.reads && (list_active || (start_exists && list_ready));
    if (list_active) begin
      current_last = 1'b1;
      next_range_index = range_index;
      next_cursor = cursor;
      if (cursor != item_last[range_index]) begin
        current_last = 1'b0;
        next_cursor = cursor + 8'd1;
      end else begin
        for (int r = 2; r >= 0; r--) begin
          if (r > int'(range_index) && item_used[r] &&
              !(item_first[r] == cursor && item_last[r] == cursor)) begin
            current_last = 1'b0;
            next_range_index = 2'(r);
            next_cursor = (item_first[r] == cursor) ? cursor + 8'd1 : item_first[r];
          end
        end
      end
    end else begin
      current_last = start_last;
      next_range_index = start_next_range;
      next_cursor = start_next_cursor;
    end
  end

  always_comb begin
    emit_read = 1'b0;
    emit_event = 1'b0;
    if (!abort && have_read && !write_any) begin
      if (!current_last || item_current.event_type == EVENT_NONE) begin
        emit_read = 1'b1;
      end else if (event_allowed) begin
        emit_read = 1'b1;
        emit_event = 1'b1;
      end
    end
    if (!abort && event_only && event_allowed && list_ready)
      emit_event = 1'b1;
  end

  assign item_advance = (emit_read && current_last) || (event_only && emit_event);

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      list_active <= 1'b0;
      range_index <= '0;
      cursor <= '0;
      event_gap <= 2'd3;
      last_length <= 2'd0;
    end else begin
      if (emit_event) begin
        event_gap <= 2'd1;
        last_length <= 2'd3;
      end else if (event_gap != 2'd3) begin
        event_gap <= event_gap + 2'd1;
      end
      if (emit_read) begin
        list_active <= !current_last;
        cursor <= next_cursor;
        range_index <= next_range_index;
      end
    end
  end

  // Routing of the emitted word: an entry belongs to lane l when base + l is 2 * position
  // (low half) or 2 * position + 1 (high half).
  function automatic logic [1:0] lane_select(input logic [8:0] base, input int lane, input logic [7:0] word);
    logic [8:0] entry;
    entry = base + 9'(lane);
    if (entry[8:1] == word)
      return entry[0] ? SELECT_HIGH : SELECT_LOW;
    return SELECT_NONE;
  endfunction

  always_comb begin
    read_tag = '0;
    read_tag.read = 1'b1;
    read_tag.column = item_current.column;
    read_tag.term = item_current.term;
    a_selects = '0;
    b_selects = '0;
    load_selects = '0;
    load_kinds = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] by_base;
      logic [1:0] by_a;
      by_base = (l < int'(item_current.b_count)) ? lane_select(item_current.b_base, l, position) : SELECT_NONE;
      by_a = (l < int'(item_current.b_count)) ? lane_select(item_current.a_base, l, position) : SELECT_NONE;
      case (item_current.route)
        ROUTE_LOADS: begin
          load_selects[l] = by_base;
          load_kinds[l] = KIND_OFFDIAG;
          if (item_current.rhs_valid && LW'(l) == item_current.rhs_lane) begin
            load_selects[l] = lane_select(item_current.rhs_entry, 0, position);
            load_kinds[l] = item_current.rhs_kind;
          end
          if (item_current.pivot_valid && LW'(l) == item_current.pivot_lane) begin
            load_selects[l] = lane_select(item_current.pivot_entry, 0, position);
            load_kinds[l] = KIND_DIAG;
          end
        end
        ROUTE_TERMS: begin
          b_selects[l] = by_base;
          if (item_current.rhs_valid && LW'(l) == item_current.rhs_lane)
            b_selects[l] = lane_select(item_current.rhs_entry, 0, position);
        end
        ROUTE_BACK: begin
          a_selects[l] = by_a;
          b_selects[l] = item_current.forward ? SELECT_NONE : by_base;
        end
        default: begin
        end
      endcase
    end
    if (item_current.route == ROUTE_INVERSE)
      a_selects[0] = (item_current.b_count != '0) ? lane_select(item_current.a_base, 0, position) : SELECT_NONE;
    read_tag.a_select = a_selects;
    read_tag.b_select = b_selects;
    read_tag.load_select = load_selects;
    read_tag.load_kind = load_kinds;
    case (item_current.route)
      ROUTE_DIAG: begin
        read_tag.norm_diag = lane_select(item_current.a_base, 0, position) | lane_select(item_current.b_base, 0, position) |
                             lane_select(item_current.rhs_entry, 0, position);
      end
      ROUTE_RHS: read_tag.norm_rhs = 1'b1;
      ROUTE_INVERSE: begin
        read_tag.inverse = (position == item_current.partner_word);
      end
      ROUTE_TERMS: begin
        if (item_current.x_place)
          read_tag.x_select = lane_select(item_current.a_base, 0, position);
        if (item_current.x_copy && position_index == 2'd0) begin
          read_tag.x_select = SELECT_LOW;
          read_tag.x_hold = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (position == item_current.partner_word)
      read_tag.partner = item_current.partner;
    if (emit_event) begin
      read_tag.event_type = item_current.event_type;
      read_tag.clear = item_current.clear;
      read_tag.bank = item_current.bank;
      read_tag.from_hold = item_current.from_hold;
      read_tag.back = item_current.back;
      read_tag.has_pivot = item_current.has_pivot;
      read_tag.pivot_lane = item_current.pivot_lane;
      read_tag.copy = item_current.copy;
      read_tag.forward = item_current.forward;
      read_tag.mask = item_current.mask;
    end
  end

  // NORMALIZATION
  logic [5:0] norm_pending;
  logic       norm_value_valid;
  logic signed [31:0] norm_value;
  logic       norm_empty;
  logic       norm_settled;

  assign norm_reads_done = norm_settled;

  // The last diagonal reaches max_diag two cycles after its word, and the threshold compare a
  // cycle after that.
  always_ff @(posedge clk) begin
    norm_value_valid <= tag_2.read && (tag_2.norm_diag != SELECT_NONE);
    norm_value <= tag_2.norm_diag[0] ? read_word[95:64] : read_word[31:0];
    norm_empty <= (norm_pending == '0) && (mode == MODE_NORM_WAIT);
    norm_settled <= norm_empty && (mode == MODE_NORM_WAIT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_pending <= '0;
    end else if (start && mode == MODE_IDLE) begin
      norm_pending <= 6'd36;
    end else if (tag_2.read && (tag_2.norm_diag != SELECT_NONE || tag_2.norm_rhs)) begin
      norm_pending <= norm_pending - 6'd1;
    end
  end

  always_ff @(posedge clk)
    below_threshold <= $signed({max_diag[31], max_diag}) < $signed({1'b0, diag_thresh});

  always_ff @(posedge clk) begin
    if (start && mode == MODE_IDLE) begin
      max_diag <= 32'sh80000000;
      rhs_bits <= '0;
    end else if (tag_2.read || norm_value_valid) begin
      // The diagonal is picked in one cycle and compared in the next.
      if (norm_value_valid && norm_value > max_diag)
        max_diag <= norm_value;
      if (tag_2.norm_rhs) begin
        rhs_bits <= rhs_bits | (read_word[31:0] ^ {32{read_word[31]}}) | (read_word[63:32] ^ {32{read_word[63]}}) |
                    (read_word[95:64] ^ {32{read_word[95]}}) | (read_word[127:96] ^ {32{read_word[127]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    case (mode)
      MODE_NORM_WEAK: begin
        shifted_diag <= 32'(max_diag >>> load_shift);
      end
      MODE_NORM_LOAD: begin
        loading <= (shifted_diag > 32'(load_min)) ? shifted_diag : 32'(load_min);
        floor_shift <= (pivot_floor[22:6] != '0) ? 6'd63 : pivot_floor[5:0];
      end
      // D + loading in two halves
      MODE_NORM_SUM: begin
        loaded_low <= 17'(max_diag[15:0]) + 17'(loading[15:0]);
      end
      MODE_NORM_HIGH: begin
        loaded_max <= {17'(max_diag[31:16]) + 17'(loading[31:16]) + 17'(loaded_low[16]), loaded_low[15:0]};
      end
      MODE_NORM_SHIFT: begin
        gram_shift <= 6'(7'(bit_length(loaded_max)) - 7'sd22);
        rhs_length <= 6'(7'(bit_length({1'b0, rhs_bits})) - 7'sd22);
      end
      MODE_NORM_RHS: begin
        rhs_shift <= (gram_shift + 6'sd3 > rhs_length) ? gram_shift + 6'sd3 : rhs_length;
        gram_amount <= 6'(gram_shift + 6'sd22);
      end
      MODE_NORM_OUT: begin
        rhs_amount <= 6'(rhs_shift + 6'sd22);
        out_amount <= 6'(6'sd29 - (rhs_shift - gram_shift - 6'sd3));
      end
      default: begin
      end
    endcase
  end

  // SLOT REGISTER
  logic         write_copy;
  logic         write_row;
  logic         write_inverse;
  logic         copy_pending;
  logic [7:0]   copy_addr;
  logic [127:0] copy_data;
  logic [1:0]   row_count;
  logic [7:0]   row_addr_first;
  logic [7:0]   row_addr_second;
  logic [127:0] row_data_first;
  logic [127:0] row_data_second;
  logic [1:0]   row_kind_first;
  logic [1:0]   row_kind_second;
  logic [4:0]   row_column_first;
  logic [4:0]   row_column_second;
  logic         inverse_pending;
  logic [7:0]   inverse_addr;
  logic [127:0] inverse_data;

  localparam logic [1:0] ROW_FACTOR = 2'd0;
  localparam logic [1:0] ROW_RHS = 2'd1;
  localparam logic [1:0] ROW_SOLUTION = 2'd2;

  assign write_copy = copy_pending;
  assign write_row = !copy_pending && (row_count != 2'd0);
  assign write_inverse = !copy_pending && (row_count == 2'd0) && inverse_pending;
  assign write_any = copy_pending || (row_count != 2'd0) || inverse_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neq_ce <= 1'b0;
      neq_we <= 1'b0;
      slot_tag <= '0;
    end else begin
      neq_ce <= 1'b0;
      neq_we <= 1'b0;
      slot_tag <= '0;
      if (!abort && mode != MODE_IDLE) begin
        if (write_any) begin
          neq_ce <= 1'b1;
          neq_we <= 1'b1;
        end else if (emit_read) begin
          neq_ce <= 1'b1;
          slot_tag <= read_tag;
        end
        if (emit_event && !emit_read) begin
          slot_tag.event_type <= item_current.event_type;
          slot_tag.clear <= item_current.clear;
          slot_tag.bank <= item_current.bank;
          slot_tag.mask <= item_current.mask;
          slot_tag.has_pivot <= item_current.has_pivot;
          slot_tag.pivot_lane <= item_current.pivot_lane;
          slot_tag.back <= item_current.back;
          slot_tag.column <= item_current.column;
          slot_tag.term <= item_current.term;
          slot_tag.rset <= item_set;
          slot_tag.forward <= item_current.forward;
          slot_tag.from_hold <= item_current.from_hold;
          slot_tag.copy <= item_current.copy;
        end
      end
    end
  end

  logic access_clk;

  dpd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (write_any || emit_read),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (write_copy) begin
      neq_addr <= copy_addr;
      neq_wdata <= copy_data;
    end else if (write_row) begin
      neq_addr <= row_addr_first;
      neq_wdata <= row_data_first;
    end else if (write_inverse) begin
      neq_addr <= inverse_addr;
      neq_wdata <= inverse_data;
    end else if (emit_read) begin
      neq_addr <= position;
    end
  end

  // The word is registered as it leaves the RAM; its tag travels alongside.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
    end else begin
      tag_1 <= slot_tag;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      for (int l = 0; l < LANES; l++) begin
        source_pivot[l] <= tag_2.has_pivot && LW'(l) == tag_2.pivot_lane;
        source_x[l] <= (tag_2.event_type == EVENT_MAC) && !tag_2.back && !(tag_2.has_pivot && LW'(l) == tag_2.pivot_lane);
      end
    end
  end

  logic word_clk;

  dpd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tag_1.read),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk)
    read_word <= neq_rdata;

  // DISPATCH
  logic [45:0] next_a [LANES];
  logic [45:0] next_b [LANES];
  logic [45:0] next_x;
  logic [45:0] held_x;
  logic [63:0] partner_entry;
  logic [63:0] load_raw [LANES];
  logic [1:0]  load_kind [LANES];
  logic        load_parity [LANES];    // parity of the pivot whose diagonal a lane loads
  logic [LANES-1:0] load_queued;
  logic [45:0] load_value [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic        a_clk;
    logic        b_clk;
    logic        load_clk;
    logic [45:0] a_value;
    logic [45:0] b_value;
    logic [63:0] raw_value;
    logic [1:0]  raw_kind;
    logic        raw_parity;

    dpd_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (tag_2.read && tag_2.a_select[l][1]),
      .test_enable (scan_en),
      .gclk        (a_clk)
    );

    dpd_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (tag_2.read && tag_2.b_select[l][1]),
      .test_enable (scan_en),
      .gclk        (b_clk)
    );

    dpd_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (tag_2.read && tag_2.load_select[l][1]),
      .test_enable (scan_en),
      .gclk        (load_clk)
    );

    always_ff @(posedge a_clk)
      a_value <= entry_operand(word_half(read_word, tag_2.a_select[l][0]));

    always_ff @(posedge b_clk)
      b_value <= entry_operand(word_half(read_word, tag_2.b_select[l][0]));

    always_ff @(posedge load_clk) begin
      raw_value <= word_half(read_word, tag_2.load_select[l][0]);
      raw_kind <= tag_2.load_kind[l];
      raw_parity <= !tag_2.column[0];
    end

    assign next_a[l] = a_value;
    assign next_b[l] = b_value;
    assign load_raw[l] = raw_value;
    assign load_kind[l] = raw_kind;
    assign load_parity[l] = raw_parity;
  end

  logic x_clk;
  logic hold_clk;
  logic partner_clk;

  dpd_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (tag_2.read && tag_2.x_select[1]),
    .test_enable (scan_en),
    .gclk        (x_clk)
  );

  dpd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (tag_2.read && tag_2.x_hold),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  dpd_clock_gate u_partner_gate (
    .clk         (clk),
    .enable      (tag_2.read && tag_2.partner[1]),
    .test_enable (scan_en),
    .gclk        (partner_clk)
  );

  always_ff @(posedge x_clk)
    next_x <= entry_operand(word_half(read_word, tag_2.x_select[0]));

  always_ff @(posedge hold_clk)
    held_x <= entry_operand(read_word[127:64]);

  always_ff @(posedge partner_clk)
    partner_entry <= word_half(read_word, tag_2.partner[0]);

  // GROUP ISSUE
  logic [2:0]  group_type;
  logic [1:0]  group_step;
  logic        group_active;
  logic [LANES-1:0] group_clear;
  logic [1:0]  group_bank;
  logic [LANES-1:0] group_mask;
  logic [45:0] current_a [LANES];
  logic [45:0] current_b [LANES];
  logic        group_last_op;
  logic [45:0] r_value [2][LANES];

  assign group_last_op = group_active && (group_step == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      group_active <= 1'b0;
      group_step <= '0;
      group_type <= EVENT_NONE;
      group_clear <= '0;
      group_bank <= BANK_NONE;
      group_mask <= '0;
    end else if (tag_3.event_type != EVENT_NONE) begin
      group_active <= 1'b1;
      group_step <= '0;
      group_type <= tag_3.event_type;
      group_clear <= tag_3.clear;
      group_bank <= tag_3.bank;
      group_mask <= tag_3.mask;
    end else if (group_active) begin
      if (group_last_op)
        group_active <= 1'b0;
      else
        group_step <= group_step + 2'd1;
    end
  end

  logic current_clk;
  logic [4:0] back_terms;          // terms of back step s: 23 - s
  logic [4:0] pivot_terms;         // terms of pivot j + 1; P0 items carry column 31

  assign back_terms = 5'd23 - tag_3.column;
  assign pivot_terms = tag_3.column + 5'd1;

  dpd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (tag_3.event_type != EVENT_NONE),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    begin
      for (int l = 0; l < LANES; l++) begin
        case (tag_3.event_type)
          EVENT_MAC: begin
            if (source_x[l]) begin
              current_a[l] <= tag_3.from_hold ? held_x : next_x;
              current_b[l] <= next_b[l];
            end else if (!tag_3.back) begin
              current_a[l] <= next_b[0];
              current_b[l] <= next_b[0];
            end else begin
              current_a[l] <= next_a[l];
              current_b[l] <= (tag_3.forward && l == 0) ? last_solution : next_b[l];
            end
          end
          // The third op of a LOAD subtracts the product bias (1023 per dot-product term, or
          // 1364 per pivot term) on the lane itself; b holds {multiplier, term count}.
          EVENT_LOAD: begin
            current_a[l] <= load_value[l];
            if (tag_3.back)
              current_b[l] <= {23'(1023), 18'd0, back_terms};
            else if (source_pivot[l])
              current_b[l] <= {23'(1364), 18'd0, pivot_terms};
            else
              current_b[l] <= {23'(1023), 18'd0, tag_3.column};
          end
          EVENT_SCALE: begin
            current_a[l] <= {24'd0, inverse_mantissa};
            current_b[l] <= r_value[tag_3.rset][l];
          end
          default: begin
            current_a[l] <= next_factor;
            current_b[l] <= next_factor;
          end
        endcase
      end
    end
  end

  // Lane op registers
  function automatic logic [11:0] high_half(input logic [22:0] value);
    return value[22:11];
  endfunction

  function automatic logic [11:0] low_half(input logic [22:0] value);
    return {1'b0, value[10:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abort || !group_active) begin
      lane_op_valid <= '0;
      lane_op_clear <= '0;
      lane_op_conj <= '0;
      lane_op_shift11 <= '0;
      lane_op_negate <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_op_valid[l] <= group_mask[l];
        lane_op_clear[l] <= group_clear[l] && (group_step == 2'd0);
        lane_op_shift11[l] <= (group_step == 2'd0);
        lane_op_conj[l] <= (group_type != EVENT_SCALE);
        lane_op_negate[l] <= (group_type != EVENT_SCALE);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (group_type == EVENT_LOAD && group_step == 2'd2) begin
        lane_a_i[12*l +: 12] <= current_b[l][34:23];
        lane_a_q[12*l +: 12] <= 12'h000;
      end else if (group_step == 2'd2 || (group_type == EVENT_LOAD && group_step == 2'd1)) begin
        lane_a_i[12*l +: 12] <= low_half(current_a[l][22:0]);
        lane_a_q[12*l +: 12] <= low_half(current_a[l][45:23]);
      end else begin
        lane_a_i[12*l +: 12] <= high_half(current_a[l][22:0]);
        lane_a_q[12*l +: 12] <= high_half(current_a[l][45:23]);
      end
      if (group_type == EVENT_LOAD && group_step == 2'd2) begin
        lane_b_i[12*l +: 12] <= current_b[l][11:0];
        lane_b_q[12*l +: 12] <= 12'h000;
      end else if (group_type == EVENT_LOAD) begin
        lane_b_i[12*l +: 12] <= 12'h800;
        lane_b_q[12*l +: 12] <= 12'h000;
      end else if (group_step == 2'd1) begin
        lane_b_i[12*l +: 12] <= low_half(current_b[l][22:0]);
        lane_b_q[12*l +: 12] <= low_half(current_b[l][45:23]);
      end else begin
        lane_b_i[12*l +: 12] <= high_half(current_b[l][22:0]);
        lane_b_q[12*l +: 12] <= high_half(current_b[l][45:23]);
      end
    end
  end

  // CAPTURE
  // The accumulators hold a group's result for exactly one cycle, LANE_DELAY edges after the
  // group's last op register, before the next group's first op lands.
  logic [1:0]  capture_line [LANE_DELAY];
  logic [1:0]  capture_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int d = 0; d < LANE_DELAY; d++)
        capture_line[d] <= BANK_NONE;
    end else begin
      capture_line[0] <= group_last_op ? group_bank : BANK_NONE;
      for (int d = 1; d < LANE_DELAY; d++)
        capture_line[d] <= capture_line[d-1];
    end
  end

  assign capture_bank = capture_line[LANE_DELAY-1];

  typedef struct packed {
    logic             back;
    logic [4:0]       column;
    logic [4:0]       batch;
    batch_t           info;
    logic [8:0]       entry;        // NEQ entry of lane 0's factor
    logic [LANES-1:0] mask;
  } capture_t;

  logic [39:0] residual_i [LANES];
  logic [39:0] residual_q [LANES];
  logic [39:0] scale_i [LANES];
  logic [39:0] scale_q [LANES];
  capture_t    residual_item;
  capture_t    residual_pending_item;
  capture_t    scale_item;
  logic        residual_captured;
  logic        scale_captured;
  logic        scale_first;        // the scale bank was captured before the residual bank

  logic signed [39:0] pivot_partial;
  logic [4:0]  pivot_column;
  logic        pivot_first;
  logic        pivot_release;

  capture_t emit_item;
  logic [4:0] next_pivot;         // pivot completed by a pivot-bank group; P0 items carry column 31

  assign next_pivot = item_current.column + 5'd1;

  always_comb begin
    emit_item.back = item_current.back;
    emit_item.column = item_current.column;
    emit_item.batch = item_current.batch;
    emit_item.info = item_current.info;
    emit_item.mask = item_current.capture_mask;
    emit_item.entry = item_current.b_base;
  end

  logic server_release_residual;
  logic server_release_scale;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      reserved_residual <= '0;
      reserved_scale <= 1'b0;
      reserved_pivot <= 1'b0;
    end else begin
      reserved_residual <= reserved_residual + 2'(emit_event && item_current.bank == BANK_RESIDUAL) -
                           2'(server_release_residual);
      if (emit_event) begin
        case (item_current.bank)
          BANK_RESIDUAL: begin
            residual_pending_item <= emit_item;
          end
          BANK_SCALE: begin
            reserved_scale <= 1'b1;
            scale_item <= emit_item;
          end
          BANK_PIVOT: begin
            reserved_pivot <= 1'b1;
            pivot_column <= next_pivot;
            pivot_first <= (item_current.event_type == EVENT_LOAD);
          end
          default: begin
          end
        endcase
      end
      if (server_release_scale)
        reserved_scale <= 1'b0;
      if (pivot_release)
        reserved_pivot <= 1'b0;
    end
  end

  // Large registers load through clock gates rather than hold multiplexers.
  logic residual_clk;
  logic scale_clk;

  dpd_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (capture_bank == BANK_RESIDUAL),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  dpd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (capture_bank == BANK_SCALE),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge residual_clk) begin
    for (int l = 0; l < LANES; l++) begin
      residual_i[l] <= lane_acc_i[40*l +: 40];
      residual_q[l] <= lane_acc_q[40*l +: 40];
    end
  end

  always_ff @(posedge scale_clk) begin
    for (int l = 0; l < LANES; l++) begin
      scale_i[l] <= lane_acc_i[40*l +: 40];
      scale_q[l] <= lane_acc_q[40*l +: 40];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      residual_captured <= 1'b0;
      scale_captured <= 1'b0;
      scale_first <= 1'b0;
    end else begin
      if (capture_bank == BANK_RESIDUAL) begin
        residual_captured <= 1'b1;
        residual_item <= residual_pending_item;
        if (!scale_captured || server_release_scale)
          scale_first <= 1'b0;
      end
      if (capture_bank == BANK_SCALE) begin
        scale_captured <= 1'b1;
        if (!residual_captured || server_release_residual)
          scale_first <= 1'b1;
      end
      if (server_release_residual)
        residual_captured <= 1'b0;
      if (server_release_scale)
        scale_captured <= 1'b0;
    end
  end

  // PIVOT PATH
  logic        pivot_stage;
  logic signed [40:0] pivot_value;
  logic signed [40:0] pivot_floor_value;
  logic        pivot_captured;
  logic        pivot_summed;
  logic [39:0] pivot_acc;
  logic [20:0] pivot_low;
  logic [19:0] pivot_high;
  logic [19:0] pivot_high_partial;
  logic [33:0] rsqrt_input;
  logic        rsqrt_start;
  logic        rsqrt_busy;
  logic        rsqrt_done;
  logic [21:0] rsqrt_mantissa;
  logic [3:0]  rsqrt_exponent;
  logic [4:0]  rsqrt_column;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && mode == MODE_IDLE)) begin
      pivot_stage <= 1'b0;
      pivot_captured <= 1'b0;
      pivot_summed <= 1'b0;
      pivot_release <= 1'b0;
      rsqrt_start <= 1'b0;
      abort <= 1'b0;
    end else begin
      pivot_release <= 1'b0;
      rsqrt_start <= 1'b0;
      abort <= 1'b0;
      // The accumulator is registered as it arrives, then summed with the partial in two 20-bit
      // halves, then compared.
      pivot_captured <= (capture_bank == BANK_PIVOT) && !abort;
      if (capture_bank == BANK_PIVOT)
        pivot_acc <= lane_acc_i[39:0];
      pivot_summed <= pivot_captured;
      if (pivot_captured) begin
        pivot_low <= 21'(pivot_acc[19:0]) + (pivot_first ? 21'd0 : 21'(pivot_partial[19:0]));
        pivot_high <= pivot_acc[39:20];
        pivot_high_partial <= pivot_first ? 20'd0 : pivot_partial[39:20];
      end
      if (pivot_summed) begin
        logic signed [40:0] scaled;
        logic [19:0] high;
        high = pivot_high + pivot_high_partial + 20'(pivot_low[20]);
        pivot_value <= $signed({high[19], high, pivot_low[19:0]});
        // floor = max(2^11, (A[j][j] << 11) >> PIVOT_FLOOR), a fraction of the pivot's own diagonal
        scaled = (41'(pivot_diagonal[pivot_column[0]]) <<< 11) >>> floor_shift;
        pivot_floor_value <= (scaled > 41'sd2048) ? scaled : 41'sd2048;
        pivot_stage <= 1'b1;
      end else if (pivot_stage) begin
        pivot_stage <= 1'b0;
        pivot_release <= 1'b1;
        // Operand and column load whatever the guard decides, which keeps the floor compare
        // off their enables. The unit samples the operand only on start.
        rsqrt_input <= (pivot_value > $signed(41'h3ffffffff)) ? 34'h3ffffffff : pivot_value[33:0];
        rsqrt_column <= pivot_column;
        if (pivot_value < pivot_floor_value)
          abort <= 1'b1;
        else
          rsqrt_start <= 1'b1;
      end
    end
  end

  dpd_rsqrt u_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (rsqrt_start),
    .pivot    (rsqrt_input),
    .busy     (rsqrt_busy),
    .done     (rsqrt_done),
    .mantissa (rsqrt_mantissa),
    .exponent (rsqrt_exponent)
  );

  // (M, E) of a pivot serves its column and is stored for the back substitution.
  always_ff @(posedge clk) begin
    if (!rst_n || (start && mode == MODE_IDLE)) begin
      inverse_valid <= 1'b0;
      inverse_pending <= 1'b0;
    end else begin
      if (rsqrt_done) begin
        inverse_valid <= 1'b1;
        inverse_index <= rsqrt_column;
        inverse_back <= 1'b0;
        inverse_mantissa <= rsqrt_mantissa;
        inverse_exponent <= rsqrt_exponent;
        inverse_pending <= 1'b1;
        inverse_addr <= INVERSE_WORD + 8'(rsqrt_column);
        inverse_data <= {96'd0, 6'd0, rsqrt_exponent, rsqrt_mantissa};
      end else if (tag_2.read && tag_2.inverse) begin
        inverse_valid <= 1'b1;
        inverse_index <= tag_2.column;
        inverse_back <= 1'b1;
        inverse_mantissa <= read_word[21:0];
        inverse_exponent <= read_word[25:22];
      end
      if (write_inverse)
        inverse_pending <= 1'b0;
    end
  end

  // TAKE SERVER
  // Serves the captured banks in order, one lane per cycle, through the shared rounding unit.
  // The product biases were subtracted on the lanes; a back residual first sums its lanes.
  localparam logic [1:0] DEST_RESIDUAL = 2'd0;
  localparam logic [1:0] DEST_FACTOR = 2'd1;
  localparam logic [1:0] DEST_SOLUTION = 2'd2;

  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_LANES,
    SERVE_REDUCE,
    SERVE_SETTLE,
    SERVE_TOTAL
  } serve_t;

  serve_t      serve;
  logic        serve_scale;        // the item being served is the scale bank
  logic [LW:0] serve_lane;
  logic [LW-1:0] serve_index;
  logic [LANES-1:0] serve_mask;
  logic [4:0]  serve_row;
  capture_t    serve_item;
  logic        head_scale;
  logic        head_ready;
  logic [5:0]  serve_shift;
  logic signed [39:0] pick_i;
  logic signed [39:0] pick_q;
  logic        pick_valid;
  // Sums in two 20-bit halves; the low half's carry enters the high half one cycle later.
  logic [20:0] reduce_low_i;
  logic [20:0] reduce_low_q;
  logic [19:0] reduce_high_i;
  logic [19:0] reduce_high_q;
  logic [39:0] reduce_total_i;
  logic [39:0] reduce_total_q;

  assign reduce_total_i = {reduce_high_i + 20'(reduce_low_i[20]), reduce_low_i[19:0]};
  assign reduce_total_q = {reduce_high_q + 20'(reduce_low_q[20]), reduce_low_q[19:0]};

  logic        take_valid;
  logic signed [40:0] take_i;
  logic signed [40:0] take_q;
  logic [5:0]  take_shift;
  logic [5:0]  take_shift_inverted;
  logic        take_bump;
  logic [23:0] take_tag;           // {destination, column, row or lane, NEQ entry, first, row 23, row 24}
  logic        taken_valid;
  logic [45:0] taken_value;
  logic [23:0] taken_tag;
  logic        taken_first;        // row j + 1 of column j
  logic        taken_row23;
  logic        taken_rhs;
  logic [8:0]  taken_entry;
  logic [8:0]  serve_entry;        // entry of the first row of a scale item
  logic [1:0]  taken_destination;
  logic [4:0]  taken_column;
  logic [4:0]  taken_row;

  logic [4:0]  serve_done_batch;   // batch of the residual item in the rounding unit
  logic        serve_done_back;
  logic [4:0]  serve_done_column;
  logic        serve_done_set;
  logic        residual_set;
  logic [1:0]  factor_flight;      // factor takes in the rounding unit
  logic        factor_room;
  logic        residual_busy;      // a residual item is in the rounding unit
  logic [LW:0] residual_expect;
  logic [LW:0] residual_seen;

  assign taken_destination = taken_tag[23:22];
  assign taken_column = taken_tag[21:17];
  assign taken_row = taken_tag[16:12];
  assign taken_entry = taken_tag[11:3];
  assign taken_first = taken_tag[2];
  assign taken_row23 = taken_tag[1];
  assign taken_rhs = taken_tag[0];

  assign head_scale = scale_captured && (scale_first || !residual_captured);
  assign serve_item = serve_scale ? scale_item : residual_item;
  assign residual_set = residual_item.back ? residual_item.column[0] : residual_item.batch[0];
  assign serve_index = serve_lane[LW-1:0];
  assign serve_mask = serve_item.mask;
  assign serve_row = serve_item.back ? 5'd0 : serve_item.info.row0 + 5'(serve_lane);
  assign residual_serving = (serve != SERVE_IDLE) && !serve_scale;

  // Lanes of an item are served in order and lanes outside its mask are skipped.
  function automatic logic [LW:0] first_lane(input logic [LANES-1:0] mask);
    logic [LW:0] lane;
    lane = (LW+1)'(LANES);
    for (int l = LANES - 1; l >= 0; l--) begin
      if (mask[l])
        lane = (LW+1)'(l);
    end
    return lane;
  endfunction

  logic [LW:0] serve_next;
  logic [LANES-1:0] serve_above;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      serve_above[l] = serve_mask[l] && (l > int'(serve_lane));
    serve_next = first_lane(serve_above);
  end

  always_comb begin
    head_ready = residual_captured || scale_captured;
    if (!head_scale) begin
      if (residual_full[residual_set] || residual_busy)
        head_ready = 1'b0;
      if (!inverse_valid || inverse_index != residual_item.column || inverse_back != residual_item.back)
        head_ready = 1'b0;
    end
  end

  // A factor take can complete a row word, so the row queue keeps room for every factor in flight.
  assign factor_room = (32'(row_count) + 32'(factor_flight) < 2) && !copy_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      serve <= SERVE_IDLE;
      pick_valid <= 1'b0;
      serve_lane <= '0;
      serve_scale <= 1'b0;
      server_release_residual <= 1'b0;
      server_release_scale <= 1'b0;
      take_valid <= 1'b0;
      residual_busy <= 1'b0;
    end else begin
      server_release_residual <= 1'b0;
      server_release_scale <= 1'b0;
      take_valid <= 1'b0;
      case (serve)
        SERVE_IDLE: begin
          if (head_ready && !server_release_residual && !server_release_scale) begin
            serve_lane <= first_lane(head_scale ? scale_item.mask : residual_item.mask);
            serve_shift <= 6'd12 - 6'(inverse_exponent);
            serve_entry <= scale_item.entry;
            serve_scale <= head_scale;
            reduce_low_i <= '0;
            reduce_low_q <= '0;
            reduce_high_i <= '0;
            reduce_high_q <= '0;
            if (!head_scale) begin
              residual_busy <= 1'b1;
              residual_expect <= residual_item.back ? (LW+1)'(1) : residual_item.info.rows;
              residual_seen <= '0;
            end
            if (!head_scale && residual_item.back)
              serve <= SERVE_REDUCE;
            else
              serve <= SERVE_LANES;
          end
        end
        SERVE_LANES: begin
          logic used;
          logic partial;
          logic stall;
          used = serve_mask[serve_index];
          partial = !serve_scale && serve_item.info.has_pivot && (serve_lane == serve_item.info.rows);
          stall = used && serve_scale && !factor_room;
          if (used && partial) begin
            pivot_partial <= residual_i[serve_index];
          end else if (used && !serve_scale) begin
            take_valid <= 1'b1;
            take_i <= $signed({residual_i[serve_index][39], residual_i[serve_index]});
            take_bump <= 1'b0;
            take_q <= $signed({residual_q[serve_index][39], residual_q[serve_index]});
            take_shift <= serve_shift;
            take_shift_inverted <= ~serve_shift;
            take_tag <= {DEST_RESIDUAL, serve_item.column, 5'(serve_lane), 9'd0, 3'd0};
          end else if (used && !stall) begin
            take_valid <= 1'b1;
            // take(acc + 512, 10) is floor(acc / 1024) + 1, the unit's rounding with a double bump.
            take_i <= $signed({scale_i[serve_index][39], scale_i[serve_index]});
            take_q <= $signed({scale_q[serve_index][39], scale_q[serve_index]});
            take_shift <= 6'd10;
            take_shift_inverted <= ~6'd10;
            take_bump <= 1'b1;
            take_tag <= {serve_item.back ? DEST_SOLUTION : DEST_FACTOR, serve_item.column,
                         serve_row, serve_entry + 9'(serve_lane),
                         serve_row == serve_item.column + 5'd1, serve_row == 5'd23, serve_row == 5'd24};
          end
          if (!stall) begin
            serve_lane <= serve_next;
            if (int'(serve_next) == LANES) begin
              serve <= SERVE_IDLE;
              if (serve_scale)
                server_release_scale <= 1'b1;
              else
                server_release_residual <= 1'b1;
            end
          end
        end
        // A lane is picked in one cycle and added in the next.
        SERVE_REDUCE: begin
          pick_i <= residual_i[serve_index];
          pick_q <= residual_q[serve_index];
          pick_valid <= 1'b1;
          serve_lane <= serve_next;
          if (int'(serve_next) == LANES)
            serve <= SERVE_SETTLE;
        end
        SERVE_SETTLE: begin
          pick_valid <= 1'b0;
          serve <= SERVE_TOTAL;
        end
        default: begin
          take_valid <= 1'b1;
          take_i <= $signed({reduce_total_i[39], reduce_total_i});
          take_bump <= 1'b0;
          take_q <= $signed({reduce_total_q[39], reduce_total_q});
          take_shift <= serve_shift;
          take_shift_inverted <= ~serve_shift;
          take_tag <= {DEST_RESIDUAL, serve_item.column, 5'(LANES - 1), 9'd0, 3'd0};
          serve <= SERVE_IDLE;
          server_release_residual <= 1'b1;
        end
      endcase
      if (pick_valid) begin
        reduce_low_i <= {1'b0, reduce_low_i[19:0]} + {1'b0, pick_i[19:0]};
        reduce_low_q <= {1'b0, reduce_low_q[19:0]} + {1'b0, pick_q[19:0]};
        reduce_high_i <= reduce_high_i + pick_i[39:20] + 20'(reduce_low_i[20]);
        reduce_high_q <= reduce_high_q + pick_q[39:20] + 20'(reduce_low_q[20]);
      end
      if (taken_valid && taken_destination == DEST_RESIDUAL) begin
        residual_seen <= residual_seen + 1'b1;
        if (residual_seen + 1'b1 == residual_expect)
          residual_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      factor_flight <= '0;
    end else begin
      logic started;
      logic finished;
      started = take_valid && (take_tag[23:22] == DEST_FACTOR);
      finished = taken_valid && (taken_destination == DEST_FACTOR);
      factor_flight <= factor_flight + 2'(started) - 2'(finished);
    end
  end

  dpd_solver_round #(
    .WIDTH (41),
    .LEFT  (0),
    .TAG   (24)
  ) u_take (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (take_valid),
    .in_i      (take_i),
    .in_q      (take_q),
    .in_amount (take_shift),
    .in_amount_inverted (take_shift_inverted),
    .in_bump   (take_bump),
    .in_tag    (take_tag),
    .out_valid (taken_valid),
    .out_value (taken_value),
    .out_tag   (taken_tag)
  );

  // TAKEN VALUES
  // Residuals go to r. Factors go to the row pairer, and L[j+1][j] also to the row copy and
  // the pivot completion. Solutions go to the RAM and the output converter.
  logic [45:0] row_held;
  logic [45:0] copy_held;
  logic        row_push;
  logic [7:0]  row_push_addr;
  logic [127:0] row_push_data;
  logic [1:0]  row_push_kind;
  logic        taken_next;         // L[j+1][j]

  assign taken_next = taken_valid && (taken_destination == DEST_FACTOR) && taken_first;

  always_comb begin
    logic [8:0] entry;
    entry = taken_entry;
    row_push = 1'b0;
    row_push_addr = '0;
    row_push_data = '0;
    row_push_kind = ROW_FACTOR;
    if (taken_valid && taken_destination == DEST_FACTOR) begin
      if (taken_rhs) begin
        row_push = 1'b1;
        row_push_kind = ROW_RHS;
        row_push_addr = RHS_WORD + 8'(taken_column[4:1]);
        row_push_data = taken_column[0] ? {operand_entry(taken_value), partner_entry} : {partner_entry, operand_entry(taken_value)};
      end else if (entry[0]) begin
        row_push = 1'b1;
        row_push_addr = entry[8:1];
        row_push_data = {operand_entry(taken_value), taken_first ? 64'd0 : operand_entry(row_held)};
      end else if (taken_row23) begin
        row_push = 1'b1;
        row_push_addr = entry[8:1];
        row_push_data = {64'd0, operand_entry(taken_value)};
      end
    end
    if (taken_valid && taken_destination == DEST_SOLUTION) begin
      row_push = 1'b1;
      row_push_kind = ROW_SOLUTION;
      row_push_addr = RHS_WORD + 8'(taken_column[4:1]);
      row_push_data = taken_column[0] ? {operand_entry(taken_value), partner_entry} : {operand_entry(last_solution), operand_entry(taken_value)};
    end
  end

  // Copy pairer: operands of row j+1 in column j's first batch, then L[j+1][j]
  logic        copy_push;
  logic [7:0]  copy_push_addr;
  logic [127:0] copy_push_data;
  logic        copy_hold;
  logic [45:0] copy_hold_value;

  always_comb begin
    logic [4:0]  k;
    logic [45:0] value;
    logic        source;
    logic        is_last;
    logic [4:0]  copy_column;
    source = 1'b0;
    k = '0;
    value = '0;
    is_last = 1'b0;
    copy_column = '0;
    if (tag_3.event_type == EVENT_MAC && tag_3.copy) begin
      source = 1'b1;
      k = tag_3.term;
      value = next_b[0];
      copy_column = tag_3.column;
    end else if (taken_next && taken_column != 5'd23) begin
      source = 1'b1;
      k = taken_column;
      value = taken_value;
      copy_column = taken_column;
      is_last = 1'b1;
    end
    copy_push = 1'b0;
    copy_push_data = '0;
    copy_hold = 1'b0;
    copy_hold_value = value;
    copy_push_addr = COPY_WORD + (copy_column[0] ? 8'd0 : 8'd12) + 8'(k[4:1]);
    if (source) begin
      if (k[0]) begin
        copy_push = 1'b1;
        copy_push_data = {operand_entry(value), operand_entry(copy_held)};
      end else if (is_last) begin
        copy_push = 1'b1;
        copy_push_data = {64'd0, operand_entry(value)};
      end else begin
        copy_hold = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && mode == MODE_IDLE)) begin
      row_count <= '0;
      written_valid <= 1'b0;
      solution_valid <= 1'b0;
      taken_solution_valid <= 1'b0;
      residual_full[0] <= 1'b0;
      residual_full[1] <= 1'b0;
      next_valid <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      logic [1:0] count;
      count = row_count;
      if (write_row) begin
        if (row_kind_first == ROW_RHS) begin
          written_valid <= 1'b1;
          written_column <= row_column_first;
        end
        if (row_kind_first == ROW_SOLUTION) begin
          solution_valid <= 1'b1;
          written_solution <= row_column_first;
        end
        count = count - 2'd1;
      end
      if (row_push)
        count = count + 2'd1;
      row_count <= count;

      if (taken_valid && taken_destination == DEST_SOLUTION) begin
        taken_solution <= taken_column;
        taken_solution_valid <= 1'b1;
      end

      if (taken_valid && taken_destination == DEST_RESIDUAL && residual_seen + 1'b1 == residual_expect) begin
        residual_full[serve_done_set] <= 1'b1;
        residual_batch[serve_done_set] <= serve_done_batch;
        residual_back[serve_done_set] <= serve_done_back;
        residual_column[serve_done_set] <= serve_done_column;
      end
      if (tag_3.event_type == EVENT_SCALE)
        residual_full[tag_3.rset] <= 1'b0;

      if (taken_next && taken_column != 5'd23) begin
        next_valid <= 1'b1;
        next_column <= taken_column;
      end

      if (write_copy)
        copy_pending <= 1'b0;
      if (copy_push)
        copy_pending <= 1'b1;
    end
  end

  // Row queue entries, values kept for pairing and forwarding, and the residual sets
  logic row_first_load;
  logic row_second_load;
  logic row_first_clk;
  logic row_second_clk;
  logic row_held_clk;
  logic last_solution_clk;
  logic next_factor_clk;
  logic copy_clk;
  logic copy_held_clk;
  logic [1:0] row_remaining;

  assign row_remaining = row_count - 2'(write_row);
  assign row_first_load = (write_row && row_count == 2'd2) || (row_push && row_remaining == 2'd0);
  assign row_second_load = row_push && row_remaining == 2'd1;

  dpd_clock_gate u_row_first_gate (
    .clk         (clk),
    .enable      (row_first_load),
    .test_enable (scan_en),
    .gclk        (row_first_clk)
  );

  dpd_clock_gate u_row_second_gate (
    .clk         (clk),
    .enable      (row_second_load),
    .test_enable (scan_en),
    .gclk        (row_second_clk)
  );

  dpd_clock_gate u_row_held_gate (
    .clk         (clk),
    .enable      (taken_valid && taken_destination == DEST_FACTOR && !taken_entry[0]),
    .test_enable (scan_en),
    .gclk        (row_held_clk)
  );

  dpd_clock_gate u_last_solution_gate (
    .clk         (clk),
    .enable      (taken_valid && taken_destination == DEST_SOLUTION),
    .test_enable (scan_en),
    .gclk        (last_solution_clk)
  );

  dpd_clock_gate u_next_factor_gate (
    .clk         (clk),
    .enable      (taken_next && taken_column != 5'd23),
    .test_enable (scan_en),
    .gclk        (next_factor_clk)
  );

  dpd_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_push),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  dpd_clock_gate u_copy_held_gate (
    .clk         (clk),
    .enable      (copy_hold),
    .test_enable (scan_en),
    .gclk        (copy_held_clk)
  );

  always_ff @(posedge row_first_clk) begin
    if (write_row && row_count == 2'd2) begin
      row_addr_first <= row_addr_second;
      row_data_first <= row_data_second;
      row_kind_first <= row_kind_second;
      row_column_first <= row_column_second;
    end else begin
      row_addr_first <= row_push_addr;
      row_data_first <= row_push_data;
      row_kind_first <= row_push_kind;
      row_column_first <= taken_column;
    end
  end

  always_ff @(posedge row_second_clk) begin
    row_addr_second <= row_push_addr;
    row_data_second <= row_push_data;
    row_kind_second <= row_push_kind;
    row_column_second <= taken_column;
  end

  always_ff @(posedge row_held_clk)
    row_held <= taken_value;

  always_ff @(posedge last_solution_clk)
    last_solution <= taken_value;

  always_ff @(posedge next_factor_clk)
    next_factor <= taken_value;

  always_ff @(posedge copy_clk) begin
    copy_addr <= copy_push_addr;
    copy_data <= copy_push_data;
  end

  always_ff @(posedge copy_held_clk)
    copy_held <= copy_hold_value;

  for (genvar r = 0; r < 2; r++) begin : g_residual_set
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic        value_clk;
      logic [45:0] value;

      dpd_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (taken_valid && taken_destination == DEST_RESIDUAL && serve_done_set == 1'(r) &&
                      taken_row[LW-1:0] == LW'(l)),
        .test_enable (scan_en),
        .gclk        (value_clk)
      );

      always_ff @(posedge value_clk)
        value <= taken_value;

      assign r_value[r][l] = value;
    end
  end

  // Batch of the residual item in the rounding unit
  always_ff @(posedge clk) begin
    if (serve == SERVE_IDLE && head_ready && !head_scale && !server_release_residual && !server_release_scale) begin
      serve_done_batch <= residual_item.batch;
      serve_done_back <= residual_item.back;
      serve_done_column <= residual_item.column;
      serve_done_set <= residual_set;
    end
  end

  // CONVERTER
  // A-entry loads in the column phase and solutions in the back phase share one unit.
  logic        feed_valid;         // the loading is added to a diagonal in a stage of its own
  logic signed [32:0] feed_i;
  logic signed [32:0] feed_q;
  logic [5:0]  feed_shift;          // shift + 22
  logic [7:0]  feed_tag;
  logic        feed_diag;
  logic [17:0] feed_low;
  logic        convert_valid;
  logic signed [32:0] convert_i;
  logic signed [32:0] convert_q;
  logic [5:0]  convert_shift;
  logic [5:0]  convert_shift_inverted;
  logic [7:0]  convert_tag;        // {solution, slot or lane}
  logic        converted_valid;
  logic [45:0] converted_value;
  logic [7:0]  converted_tag;
  logic [LW-1:0] convert_lane;
  logic        load_pick_valid;
  logic [LW-1:0] load_pick_lane;
  logic [63:0] load_pick_raw;
  logic [1:0]  load_pick_kind;
  logic        load_pick_parity;
  logic        convert_any;
  logic        load_pick_next;

  dpd_solver_round #(
    .WIDTH (33),
    .LEFT  (22),
    .TAG   (8)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (convert_valid),
    .in_i      (convert_i),
    .in_q      (convert_q),
    .in_amount (convert_shift),
    .in_amount_inverted (convert_shift_inverted),
    .in_bump   (1'b0),
    .in_tag    (convert_tag),
    .out_valid (converted_valid),
    .out_value (converted_value),
    .out_tag   (converted_tag)
  );

  always_comb begin
    convert_any = 1'b0;
    convert_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (load_queued[l]) begin
        convert_any = 1'b1;
        convert_lane = LW'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      load_queued <= '0;
      load_outstanding <= '0;
      feed_valid <= 1'b0;
      load_pick_valid <= 1'b0;
    end else begin
      logic [LANES-1:0] queued;
      logic [LANES-1:0] outstanding;
      queued = load_queued;
      outstanding = load_outstanding;
      feed_valid <= 1'b0;
      if ((taken_valid && taken_destination == DEST_SOLUTION) || load_pick_valid)
        feed_valid <= 1'b1;
      if (!(taken_valid && taken_destination == DEST_SOLUTION))
        load_pick_valid <= 1'b0;
      // A queued lane is picked one cycle before it is fed.
      if (load_pick_next) begin
        load_pick_valid <= 1'b1;
        queued[convert_lane] = 1'b0;
      end
      // Factors (y[s]) need no conversion and skip the unit.
      for (int l = 0; l < LANES; l++) begin
        if (emit_read && emit_load_mask[l])
          outstanding[l] = 1'b1;
        if (tag_2.read && dispatch_load_mask[l]) begin
          if (dispatch_raw_mask[l]) begin
            outstanding[l] = 1'b0;
          end else begin
            queued[l] = 1'b1;
          end
        end
      end
      if (converted_valid && !converted_tag[7])
        outstanding[converted_tag[LW-1:0]] = 1'b0;
      load_queued <= queued;
      load_outstanding <= outstanding;
    end
  end

  // Feed and pick data load without the reset terms, which keeps them off the enables.
  assign load_pick_next = convert_any && (!load_pick_valid || !(taken_valid && taken_destination == DEST_SOLUTION));

  always_ff @(posedge clk) begin
    if (taken_valid && taken_destination == DEST_SOLUTION) begin
      feed_diag <= 1'b0;
      feed_i <= 33'(signed'(taken_value[22:0]));
      feed_low <= 18'(taken_value[16:0]);
      feed_q <= 33'(signed'(taken_value[45:23]));
      feed_shift <= out_amount;
      feed_tag <= {3'b100, taken_column};
    end else if (load_pick_valid) begin
      feed_diag <= (load_pick_kind == KIND_DIAG);
      feed_i <= 33'(signed'(load_pick_raw[31:0]));
      feed_low <= 18'(load_pick_raw[16:0]) + ((load_pick_kind == KIND_DIAG) ? 18'(loading[16:0]) : 18'd0);
      feed_q <= 33'(signed'(load_pick_raw[63:32]));
      case (load_pick_kind)
        KIND_DIAG: begin
          feed_q <= '0;
          feed_shift <= gram_amount;
        end
        KIND_RHS: feed_shift <= rhs_amount;
        KIND_RAW: feed_shift <= 6'd22;
        default: feed_shift <= gram_amount;
      endcase
      feed_tag <= {1'b0, load_pick_kind == KIND_DIAG, load_pick_parity, 2'd0, 3'(load_pick_lane)};
    end
    if (load_pick_next) begin
      load_pick_lane <= convert_lane;
      load_pick_raw <= load_raw[convert_lane];
      load_pick_kind <= load_kind[convert_lane];
      load_pick_parity <= load_parity[convert_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (converted_valid && !converted_tag[7] && converted_tag[6])
      pivot_diagonal[converted_tag[5]] <= converted_value[22:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE))
      convert_valid <= 1'b0;
    else
      convert_valid <= feed_valid;
  end

  // The loading is added in two halves: the low 17 bits as the unit is fed, the rest here.
  always_ff @(posedge clk) begin
    if (feed_valid) begin
      convert_i <= {feed_i[32:17] + (feed_diag ? {1'b0, loading[31:17]} : 16'd0) + 16'(feed_low[17]), feed_low[16:0]};
      convert_q <= feed_q;
      convert_shift <= feed_shift;
      convert_shift_inverted <= ~feed_shift;
      convert_tag <= feed_tag;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_load
    logic        value_clk;
    logic        direct;
    logic        converted;
    logic [45:0] value;

    assign direct = tag_2.read && tag_2.load_select[l][1] && (tag_2.load_kind[l] == KIND_RAW);
    assign converted = converted_valid && !converted_tag[7] && (converted_tag[LW-1:0] == LW'(l));

    dpd_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (direct || converted),
      .test_enable (scan_en),
      .gclk        (value_clk)
    );

    always_ff @(posedge value_clk)
      value <= direct ? entry_operand(word_half(read_word, tag_2.load_select[l][0])) : converted_value;

    assign load_value[l] = value;
  end

  // OUTPUT
  function automatic logic [15:0] sat16(input logic [22:0] value);
    if ($signed(value) > 23'sd32767)
      return 16'h7fff;
    if ($signed(value) < -23'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= converted_valid && converted_tag[7];
      if (converted_valid && converted_tag[7]) begin
        coef_slot <= converted_tag[4:0];
        coef_i <= sat16(converted_value[22:0]);
        coef_q <= sat16(converted_value[45:23]);
      end
    end
  end

  assign drain_done = coef_valid && (coef_slot == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      weak_flag <= 1'b0;
      pivot_flag <= 1'b0;
      lane_own <= 1'b0;
    end else begin
      done <= 1'b0;
      weak_flag <= 1'b0;
      pivot_flag <= 1'b0;
      if (start && mode == MODE_IDLE)
        lane_own <= 1'b1;
      if (abort) begin
        pivot_flag <= 1'b1;
        done <= 1'b1;
        lane_own <= 1'b0;
      end
      if (mode == MODE_END) begin
        done <= 1'b1;
        weak_flag <= weak_found;
        lane_own <= 1'b0;
      end
    end
  end

endmodule
