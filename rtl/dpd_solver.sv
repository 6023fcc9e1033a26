// Cholesky solve of the normal equations on the lanes, with back substitution and output scaling.
module dpd_solver #(
  parameter int LANES = 4,
  parameter int LANE_DELAY = 4      // edges from a lane op register to the accumulator capture
) (
  input  logic                clk,
  input  logic                rst_n,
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
  output logic                weak,
  output logic                pivot
);

  // CONSTANTS
  localparam int LW = (LANES > 4) ? 3 : 2;
  localparam int MAX_BATCHES = (25 + LANES - 1) / LANES + 1;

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

  localparam logic signed [39:0] LOAD_K = -40'sd2048;

  // HELPERS
  // First NEQ entry of Gram row k: e(k, i) = base(k) + i - k.
  function automatic logic [8:0] row_base(input logic [4:0] k);
    int kk;
    kk = int'(k);
    return 9'(24 * kk - (kk * (kk - 1)) / 2);
  endfunction

  function automatic logic [8:0] gram_entry(input logic [4:0] k, input logic [4:0] i);
    return row_base(k) + 9'(i) - 9'(k);
  endfunction

  function automatic logic [1:0] select_of(input logic [8:0] entry, input logic [7:0] word);
    if (entry[8:1] == word)
      return entry[0] ? SELECT_HIGH : SELECT_LOW;
    return SELECT_NONE;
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

  function automatic batch_t batch_of(input logic [4:0] j, input logic [4:0] b);
    batch_t info;
    int     first;
    int     rows;
    int     row0;
    first = int'(first_rows(j));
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
      info.row_mask[l] = (l < rows);
      info.mask[l] = (l < rows) || (info.has_pivot && l == rows);
    end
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
    MODE_NORM_SHIFT,
    MODE_NORM_OUT,
    MODE_PIVOT0,
    MODE_COLUMN,
    MODE_BACK,
    MODE_DRAIN,
    MODE_END
  } mode_t;

  typedef enum logic [1:0] {
    PHASE_RESIDUAL,
    PHASE_SCALE,
    PHASE_CMP
  } phase_t;

  typedef enum logic [1:0] {
    PART_LOADS,
    PART_TERMS,
    PART_EVENT
  } part_t;

  mode_t        mode;
  phase_t       phase;
  part_t        part;
  logic [4:0]   column;
  logic [4:0]   batch;
  logic [4:0]   term;             // k of the current term set, or set index in the back phase
  logic [5:0]   norm_count;
  logic         abort;

  logic signed [31:0] max_diag;
  logic [31:0]  rhs_bits;
  logic [31:0]  loading;
  logic [32:0]  loaded_max;
  logic signed [5:0] gram_shift;   // t
  logic signed [5:0] rhs_shift;    // tb
  logic signed [5:0] out_shift;    // 7 - (tb - t - 3)
  logic [33:0]  pivot_limit;       // max(PIVOT_FLOOR, 1) << 11

  batch_t       info;
  logic [4:0]   batches;

  assign info = batch_of(column, batch);
  assign batches = batch_count(column);

  // EMISSION SLOT
  // One NEQ access or none per cycle, plus at most one lane group event. A read's tag says
  // which registers take its entries when the word returns two cycles later.
  typedef struct packed {
    logic                  read;
    logic [LANES-1:0][1:0] a_select;
    logic [LANES-1:0][1:0] b_select;
    logic [LANES-1:0][1:0] load_select;
    logic [LANES-1:0][1:0] load_kind;
    logic [1:0]            x_select;
    logic                  x_hold;      // keep the high entry for the next odd term
    logic [1:0]            partner;     // entry kept for a later write of the same word
    logic                  inverse;     // (M, E) word of a back step
    logic [1:0]            norm_diag;
    logic                  norm_rhs;
    logic [2:0]            event_type;
    logic                  first;       // the group clears the accumulators
    logic [1:0]            bank;        // capture after the group
    logic                  from_hold;   // X of an odd term comes from the held entry
    logic                  back;        // a operands come per lane
    logic                  has_pivot;
    logic [LW-1:0]         pivot_lane;
    logic                  copy;        // lane 0's operand goes to the row copy
    logic [LANES-1:0]      mask;
  } tag_t;

  tag_t         slot_tag;
  tag_t         tag_1;
  tag_t         tag_2;
  logic [127:0] read_word;

  // WRITE SOURCES
  logic         copy_pending;
  logic [7:0]   copy_addr;
  logic [127:0] copy_data;
  logic [1:0]   row_count;
  logic [7:0]   row_addr [2];
  logic [127:0] row_data [2];
  logic         inverse_pending;
  logic [7:0]   inverse_addr;
  logic [127:0] inverse_data;
  logic         write_copy;
  logic         write_row;
  logic         write_inverse;
  logic         write_any;
  logic [4:0]   written_column;      // last column whose row-24 factor reached the RAM
  logic         written_valid;
  logic [4:0]   written_solution;    // last C[j] that reached the RAM
  logic         solution_valid;
  logic         row_is_rhs [2];
  logic [4:0]   row_column [2];

  assign write_copy = copy_pending;
  assign write_row = !copy_pending && (row_count != 2'd0);
  assign write_inverse = !copy_pending && (row_count == 2'd0) && inverse_pending;
  assign write_any = copy_pending || (row_count != 2'd0) || inverse_pending;

  // INTERLOCK STATE
  logic [1:0]   last_length;
  logic [1:0]   event_gap;
  logic         bank_reserved [4];
  logic [LANES-1:0] load_outstanding;
  logic         residual_full;     // r holds the residuals of residual_batch
  logic [4:0]   residual_batch;
  logic         residual_back;
  logic         inverse_valid;
  logic [4:0]   inverse_index;
  logic         inverse_back;
  logic         next_valid;        // L[j+1][j] for the pivot completion
  logic [4:0]   next_column;

  // LIST GENERATION
  // A list is up to three ranges of consecutive words, read one per slot, with the group
  // event on the last read.
  logic [7:0]   range_first [3];
  logic [7:0]   range_last [3];
  logic         range_used [3];
  logic [1:0]   range_index;
  logic [7:0]   cursor;
  logic         list_active;
  logic [7:0]   previous_word;
  logic         previous_valid;

  logic         list_ready;        // interlocks allow the list to start
  logic         list_has_event;
  tag_t         list_event;
  logic         event_allowed;
  logic         event_only;        // the current item is an event without reads
  logic         event_ready;

  logic [7:0]   current_word;
  logic         current_last;
  logic         emit_read;
  logic         emit_event;
  logic [1:0]   next_range_index;
  logic [7:0]   next_cursor;
  logic         next_exists;
  logic         list_done;

  // Term-set geometry
  logic [4:0]   back_first_term;   // k of lane 0 in a back term set
  logic [LW:0]  back_terms;        // lanes used by a back term set
  logic [4:0]   back_sets;
  logic [8:0]   x_entry;
  logic [8:0]   lane_entry [LANES];
  logic [8:0]   lane_a_entry [LANES];
  logic [8:0]   load_entry [LANES];
  logic [1:0]   lane_kind [LANES];

  always_comb begin
    int n;
    n = 23 - int'(column);
    back_first_term = 5'(int'(column) + 1 + int'(term) * LANES);
    back_terms = (LW+1)'((23 - int'(back_first_term) + 1 < LANES) ? 23 - int'(back_first_term) + 1 : LANES);
    back_sets = 5'((n + LANES - 1) / LANES);
  end

  // Entries that each lane takes from the words of the current list.
  always_comb begin
    x_entry = gram_entry(term, column);
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] row;
      row = info.row0 + 5'(l);
      lane_a_entry[l] = '1;
      lane_entry[l] = '1;
      load_entry[l] = '1;
      lane_kind[l] = KIND_OFFDIAG;
      if (mode == MODE_BACK) begin
        lane_a_entry[l] = gram_entry(column, back_first_term + 5'(l));
        lane_entry[l] = 9'd300 + 9'(back_first_term) + 9'(l);
        if (l == 0)
          load_entry[l] = 9'd300 + 9'(column);
        lane_kind[l] = KIND_RAW;
      end else if (mode == MODE_PIVOT0) begin
        if (l == 0)
          load_entry[l] = 9'd0;
        lane_kind[l] = KIND_DIAG;
      end else if (info.row_mask[l]) begin
        lane_entry[l] = (row == 5'd24) ? 9'd300 + 9'(term) : gram_entry(term, row);
        load_entry[l] = (row == 5'd24) ? 9'd300 + 9'(column) : gram_entry(column, row);
        lane_kind[l] = (row == 5'd24) ? KIND_RHS : KIND_OFFDIAG;
      end else if (info.mask[l]) begin
        load_entry[l] = row_base(column + 5'd1);
        lane_kind[l] = KIND_DIAG;
      end
    end
  end

  // Ranges of the current list
  always_comb begin
    logic [8:0] first_row_entry;
    logic [8:0] last_row_entry;
    logic [LW:0] plain_rows;
    plain_rows = info.rows - (LW+1)'(info.has_rhs);
    for (int r = 0; r < 3; r++) begin
      range_first[r] = '0;
      range_last[r] = '0;
      range_used[r] = 1'b0;
    end
    first_row_entry = '0;
    last_row_entry = '0;
    case (mode)
      MODE_NORM_READ: begin
        range_used[0] = 1'b1;
        if (norm_count < 6'd24) begin
          range_first[0] = row_base(norm_count[4:0])[8:1];
          range_last[0] = range_first[0];
        end else begin
          range_first[0] = RHS_WORD + 8'(norm_count - 6'd24);
          range_last[0] = range_first[0];
        end
      end
      MODE_PIVOT0: begin
        range_used[0] = (part == PART_LOADS);
      end
      MODE_COLUMN: begin
        if (part == PART_LOADS) begin
          first_row_entry = gram_entry(column, info.row0);
          last_row_entry = gram_entry(column, info.row0 + 5'(plain_rows) - 5'd1);
          range_used[0] = (plain_rows != '0);
          range_first[0] = first_row_entry[8:1];
          range_last[0] = last_row_entry[8:1];
          range_used[1] = info.has_pivot;
          range_first[1] = row_base(column + 5'd1)[8:1];
          range_last[1] = range_first[1];
          range_used[2] = info.has_rhs;
          range_first[2] = RHS_WORD + 8'(column[4:1]);
          range_last[2] = range_first[2];
        end else begin
          first_row_entry = gram_entry(term, info.row0);
          last_row_entry = gram_entry(term, info.row0 + 5'(plain_rows) - 5'd1);
          if (batch == 5'd0) begin
            range_used[0] = 1'b1;
            range_first[0] = x_entry[8:1];
            range_last[0] = (plain_rows != '0) ? last_row_entry[8:1] : x_entry[8:1];
          end else begin
            range_used[0] = !term[0];
            range_first[0] = COPY_WORD + (column[0] ? 8'd12 : 8'd0) + 8'(term[4:1]);
            range_last[0] = range_first[0];
            range_used[1] = (plain_rows != '0);
            range_first[1] = first_row_entry[8:1];
            range_last[1] = last_row_entry[8:1];
          end
          range_used[2] = info.has_rhs;
          range_first[2] = RHS_WORD + 8'(term[4:1]);
          range_last[2] = range_first[2];
        end
      end
      MODE_BACK: begin
        if (part == PART_LOADS) begin
          range_used[0] = 1'b1;
          range_first[0] = RHS_WORD + 8'(column[4:1]);
          range_last[0] = range_first[0];
          range_used[1] = 1'b1;
          range_first[1] = INVERSE_WORD + 8'(column);
          range_last[1] = range_first[1];
        end else begin
          first_row_entry = gram_entry(column, back_first_term);
          last_row_entry = gram_entry(column, back_first_term + 5'(back_terms) - 5'd1);
          range_used[0] = 1'b1;
          range_first[0] = first_row_entry[8:1];
          range_last[0] = last_row_entry[8:1];
          range_used[1] = 1'b1;
          range_first[1] = 8'((9'd300 + 9'(back_first_term)) >> 1);
          range_last[1] = 8'((9'd300 + 9'(back_first_term) + 9'(back_terms) - 9'd1) >> 1);
        end
      end
      default: begin
      end
    endcase
  end

  // Event carried by the last read of the list, or emitted alone
  always_comb begin
    list_event = '0;
    list_has_event = 1'b0;
    event_only = 1'b0;
    list_event.mask = info.mask;
    list_event.has_pivot = info.has_pivot;
    list_event.pivot_lane = LW'(info.rows);
    case (mode)
      MODE_PIVOT0: begin
        if (part == PART_EVENT) begin
          event_only = 1'b1;
          list_has_event = 1'b1;
          list_event.event_type = EVENT_LOAD;
          list_event.first = 1'b1;
          list_event.bank = BANK_PIVOT;
          list_event.mask = LANES'(1);
          list_event.has_pivot = 1'b0;
        end
      end
      MODE_COLUMN: begin
        case (phase)
          PHASE_RESIDUAL: begin
            if (part == PART_TERMS) begin
              list_has_event = 1'b1;
              list_event.event_type = EVENT_MAC;
              list_event.first = (term == 5'd0);
              list_event.from_hold = (batch != 5'd0) && term[0];
              list_event.copy = (batch == 5'd0) && (column < 5'd23);
            end else if (part == PART_EVENT) begin
              event_only = 1'b1;
              list_has_event = 1'b1;
              list_event.event_type = EVENT_LOAD;
              list_event.first = (column == 5'd0);
              list_event.bank = BANK_RESIDUAL;
            end
          end
          PHASE_SCALE: begin
            event_only = 1'b1;
            list_has_event = 1'b1;
            list_event.event_type = EVENT_SCALE;
            list_event.first = 1'b1;
            list_event.bank = BANK_SCALE;
            list_event.mask = info.row_mask;
            list_event.has_pivot = 1'b0;
          end
          default: begin
            event_only = 1'b1;
            list_has_event = 1'b1;
            list_event.event_type = EVENT_CMP;
            list_event.first = 1'b1;
            list_event.bank = BANK_PIVOT;
            list_event.mask = LANES'(1);
            list_event.has_pivot = 1'b0;
          end
        endcase
      end
      MODE_BACK: begin
        list_event.has_pivot = 1'b0;
        if (phase == PHASE_RESIDUAL) begin
          if (part == PART_TERMS) begin
            list_has_event = 1'b1;
            list_event.event_type = EVENT_MAC;
            list_event.first = (term == 5'd0);
            list_event.back = 1'b1;
            for (int l = 0; l < LANES; l++)
              list_event.mask[l] = (l < int'(back_terms));
          end else if (part == PART_EVENT) begin
            event_only = 1'b1;
            list_has_event = 1'b1;
            list_event.event_type = EVENT_LOAD;
            list_event.first = (column == 5'd23);
            list_event.bank = BANK_RESIDUAL;
            list_event.mask = LANES'(1);
          end
        end else begin
          event_only = 1'b1;
          list_has_event = 1'b1;
          list_event.event_type = EVENT_SCALE;
          list_event.first = 1'b1;
          list_event.bank = BANK_SCALE;
          list_event.mask = LANES'(1);
        end
      end
      default: begin
      end
    endcase
  end

  // Interlocks
  always_comb begin
    logic [1:0] length;
    length = (list_event.event_type == EVENT_LOAD) ? 2'd2 : 2'd3;
    event_allowed = (event_gap >= last_length);
    if (list_event.bank != BANK_NONE && bank_reserved[list_event.bank])
      event_allowed = 1'b0;
    case (list_event.event_type)
      EVENT_LOAD: begin
        if (load_outstanding != '0)
          event_allowed = 1'b0;
      end
      EVENT_SCALE: begin
        if (!residual_full || residual_batch != batch || residual_back != (mode == MODE_BACK))
          event_allowed = 1'b0;
        if (!inverse_valid || inverse_index != column || inverse_back != (mode == MODE_BACK))
          event_allowed = 1'b0;
      end
      EVENT_CMP: begin
        if (!next_valid || next_column != column)
          event_allowed = 1'b0;
      end
      default: begin
      end
    endcase
    if (length == 2'd0)
      event_allowed = 1'b0;

    // Terms of the previous column (or C[j+1]) must be in the RAM before their words are read.
    list_ready = 1'b1;
    if (mode == MODE_COLUMN && part == PART_TERMS && term == column - 5'd1)
      list_ready = written_valid && (written_column == column - 5'd1);
    if (mode == MODE_BACK && part == PART_TERMS && column != 5'd23)
      list_ready = solution_valid && (written_solution == column + 5'd1);
  end

  // Word of this slot
  always_comb begin
    int r;
    current_word = cursor;
    next_exists = 1'b0;
    next_range_index = range_index;
    next_cursor = cursor;
    if (cursor != range_last[range_index]) begin
      next_exists = 1'b1;
      next_cursor = cursor + 8'd1;
    end else begin
      for (r = 2; r >= 0; r--) begin
        if (r > int'(range_index) && range_used[r] && !(range_first[r] == cursor && range_first[r] == range_last[r])) begin
          next_exists = 1'b1;
          next_range_index = 2'(r);
          next_cursor = (range_first[r] == cursor) ? range_first[r] + 8'd1 : range_first[r];
        end
      end
    end
    current_last = !next_exists;
  end

  assign event_ready = event_allowed;

  always_comb begin
    emit_read = 1'b0;
    emit_event = 1'b0;
    if (!write_any && list_active && !abort) begin
      if (!current_last || !list_has_event)
        emit_read = 1'b1;
      else if (event_ready) begin
        emit_read = 1'b1;
        emit_event = 1'b1;
      end
    end
    if (event_only && list_has_event && !list_active && event_ready && !abort && list_ready)
      emit_event = 1'b1;
  end

  assign list_done = emit_read && current_last;

  // Routing tag of the emitted read
  tag_t read_tag;

  always_comb begin
    read_tag = '0;
    read_tag.read = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      read_tag.load_kind[l] = lane_kind[l];
      if (part == PART_LOADS) begin
        read_tag.load_select[l] = select_of(load_entry[l], current_word);
      end else if (mode == MODE_BACK) begin
        if (l < int'(back_terms)) begin
          read_tag.a_select[l] = select_of(lane_a_entry[l], current_word);
          read_tag.b_select[l] = select_of(lane_entry[l], current_word);
        end
      end else if (mode == MODE_COLUMN && info.row_mask[l]) begin
        read_tag.b_select[l] = select_of(lane_entry[l], current_word);
      end
    end
    if (mode == MODE_NORM_READ) begin
      if (norm_count < 6'd24)
        read_tag.norm_diag = select_of(row_base(norm_count[4:0]), current_word);
      else
        read_tag.norm_rhs = 1'b1;
    end
    if (mode == MODE_COLUMN && part == PART_TERMS) begin
      if (batch == 5'd0) begin
        read_tag.x_select = select_of(x_entry, current_word);
      end else if (!term[0] && current_word == range_first[0] && range_index == 2'd0) begin
        read_tag.x_select = SELECT_LOW;
        read_tag.x_hold = 1'b1;
      end
    end
    if (mode == MODE_COLUMN && part == PART_LOADS && info.has_rhs && current_word == RHS_WORD + 8'(column[4:1]))
      read_tag.partner = column[0] ? SELECT_LOW : SELECT_HIGH;
    if (mode == MODE_BACK && part == PART_LOADS) begin
      if (current_word == RHS_WORD + 8'(column[4:1]))
        read_tag.partner = column[0] ? SELECT_LOW : SELECT_NONE;
      if (current_word == INVERSE_WORD + 8'(column))
        read_tag.inverse = 1'b1;
    end
    if (emit_event) begin
      read_tag.event_type = list_event.event_type;
      read_tag.first = list_event.first;
      read_tag.bank = list_event.bank;
      read_tag.from_hold = list_event.from_hold;
      read_tag.back = list_event.back;
      read_tag.has_pivot = list_event.has_pivot;
      read_tag.pivot_lane = list_event.pivot_lane;
      read_tag.copy = list_event.copy;
      read_tag.mask = list_event.mask;
    end
  end

  // SEQUENCER
  logic norm_reads_done;
  logic column_last_phase;
  logic advance_item;

  assign advance_item = (list_active && list_done) || (!list_active && event_only && emit_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      phase <= PHASE_RESIDUAL;
      part <= PART_LOADS;
      column <= '0;
      batch <= '0;
      term <= '0;
      norm_count <= '0;
      list_active <= 1'b0;
      range_index <= '0;
      cursor <= '0;
      event_gap <= 2'd3;
      last_length <= 2'd0;
    end else begin
      if (emit_event) begin
        event_gap <= 2'd1;
        last_length <= (list_event.event_type == EVENT_LOAD) ? 2'd2 : 2'd3;
      end else if (event_gap != 2'd3) begin
        event_gap <= event_gap + 2'd1;
      end

      // Start of a list
      if (!list_active && !event_only && list_ready && !abort && (mode == MODE_NORM_READ || mode == MODE_PIVOT0 ||
          mode == MODE_COLUMN || mode == MODE_BACK)) begin
        if (range_used[0]) begin
          list_active <= 1'b1;
          range_index <= 2'd0;
          cursor <= range_first[0];
        end else if (range_used[1]) begin
          list_active <= 1'b1;
          range_index <= 2'd1;
          cursor <= range_first[1];
        end else if (range_used[2]) begin
          list_active <= 1'b1;
          range_index <= 2'd2;
          cursor <= range_first[2];
        end
      end else if (list_active && emit_read && !current_last) begin
        cursor <= next_cursor;
        range_index <= next_range_index;
      end

      if (list_active && list_done)
        list_active <= 1'b0;

      if (start && mode == MODE_IDLE) begin
        mode <= MODE_NORM_READ;
        norm_count <= '0;
        column <= '0;
        batch <= '0;
        term <= '0;
        phase <= PHASE_RESIDUAL;
        part <= PART_LOADS;
        list_active <= 1'b0;
        event_gap <= 2'd3;
        last_length <= 2'd0;
      end

      if (abort) begin
        mode <= MODE_IDLE;
        list_active <= 1'b0;
      end else if (advance_item) begin
        case (mode)
          MODE_NORM_READ: begin
            norm_count <= norm_count + 6'd1;
            if (norm_count == 6'd35)
              mode <= MODE_NORM_WAIT;
          end
          MODE_PIVOT0: begin
            if (part == PART_LOADS)
              part <= PART_EVENT;
            else begin
              mode <= MODE_COLUMN;
              phase <= PHASE_RESIDUAL;
              batch <= '0;
              part <= PART_LOADS;
              term <= '0;
            end
          end
          MODE_COLUMN: begin
            case (phase)
              PHASE_RESIDUAL: begin
                if (part == PART_LOADS) begin
                  part <= (column == 5'd0) ? PART_EVENT : PART_TERMS;
                  term <= '0;
                end else if (part == PART_TERMS) begin
                  if (term == column - 5'd1)
                    part <= PART_EVENT;
                  else
                    term <= term + 5'd1;
                end else begin
                  part <= PART_LOADS;
                  if (batch == 5'd0) begin
                    if (batches > 5'd1)
                      batch <= 5'd1;
                    else
                      phase <= PHASE_SCALE;
                  end else begin
                    phase <= PHASE_SCALE;
                    batch <= batch - 5'd1;
                  end
                end
              end
              PHASE_SCALE: begin
                if (batch + 5'd2 < batches) begin
                  phase <= PHASE_RESIDUAL;
                  batch <= batch + 5'd2;
                  part <= PART_LOADS;
                end else if (batch + 5'd1 < batches) begin
                  batch <= batch + 5'd1;
                end else if (column != 5'd23) begin
                  phase <= PHASE_CMP;
                end else begin
                  mode <= MODE_BACK;
                  phase <= PHASE_RESIDUAL;
                  part <= PART_LOADS;
                  term <= '0;
                  batch <= '0;
                end
              end
              default: begin
                column <= column + 5'd1;
                phase <= PHASE_RESIDUAL;
                part <= PART_LOADS;
                batch <= '0;
                term <= '0;
              end
            endcase
          end
          MODE_BACK: begin
            if (phase == PHASE_RESIDUAL) begin
              if (part == PART_LOADS) begin
                part <= (column == 5'd23) ? PART_EVENT : PART_TERMS;
                term <= '0;
              end else if (part == PART_TERMS) begin
                if (term + 5'd1 == back_sets)
                  part <= PART_EVENT;
                else
                  term <= term + 5'd1;
              end else begin
                phase <= PHASE_SCALE;
              end
            end else begin
              if (column == 5'd0)
                mode <= MODE_DRAIN;
              else begin
                column <= column - 5'd1;
                phase <= PHASE_RESIDUAL;
                part <= PART_LOADS;
              end
            end
          end
          default: begin
          end
        endcase
      end

      // Normalization arithmetic, one step per cycle once the reads have landed
      case (mode)
        MODE_NORM_WAIT: begin
          if (norm_reads_done)
            mode <= MODE_NORM_WEAK;
        end
        MODE_NORM_WEAK: begin
          if ($signed({max_diag[31], max_diag}) < $signed({1'b0, diag_thresh}))
            mode <= MODE_END;
          else
            mode <= MODE_NORM_LOAD;
        end
        MODE_NORM_LOAD: mode <= MODE_NORM_SUM;
        MODE_NORM_SUM: mode <= MODE_NORM_SHIFT;
        MODE_NORM_SHIFT: mode <= MODE_NORM_OUT;
        MODE_NORM_OUT: begin
          mode <= MODE_PIVOT0;
          part <= PART_LOADS;
        end
        MODE_END: mode <= MODE_IDLE;
        default: begin
        end
      endcase
      if (mode == MODE_DRAIN && drain_done)
        mode <= MODE_END;
    end
  end

  // NORMALIZATION
  logic norm_weak;
  logic [5:0] norm_pending;
  logic drain_done;

  assign norm_reads_done = (norm_pending == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_pending <= '0;
    end else if (start && mode == MODE_IDLE) begin
      norm_pending <= 6'd36;
    end else if (tag_2.read && (tag_2.norm_diag != SELECT_NONE || tag_2.norm_rhs)) begin
      norm_pending <= norm_pending - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && mode == MODE_IDLE) begin
      max_diag <= 32'sh80000000;
      rhs_bits <= '0;
    end else if (tag_2.read) begin
      if (tag_2.norm_diag != SELECT_NONE) begin
        logic signed [31:0] diag;
        diag = tag_2.norm_diag[0] ? read_word[95:64] : read_word[31:0];
        if (diag > max_diag)
          max_diag <= diag;
      end
      if (tag_2.norm_rhs) begin
        rhs_bits <= rhs_bits | (read_word[31:0] ^ {32{read_word[31]}}) | (read_word[63:32] ^ {32{read_word[63]}}) |
                    (read_word[95:64] ^ {32{read_word[95]}}) | (read_word[127:96] ^ {32{read_word[127]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    case (mode)
      MODE_NORM_LOAD: begin
        logic [31:0] shifted;
        shifted = 32'(max_diag >>> load_shift);
        loading <= (shifted > 32'(load_min)) ? shifted : 32'(load_min);
        pivot_limit <= {((pivot_floor == '0) ? 23'd1 : pivot_floor), 11'd0};
      end
      MODE_NORM_SUM: begin
        loaded_max <= 33'(max_diag) + 33'(loading);
      end
      MODE_NORM_SHIFT: begin
        logic signed [6:0] t;
        logic signed [6:0] tb;
        t = 7'(bit_length(loaded_max)) - 7'sd22;
        tb = 7'(bit_length({1'b0, rhs_bits})) - 7'sd22;
        if (t + 7'sd3 > tb)
          tb = t + 7'sd3;
        gram_shift <= 6'(t);
        rhs_shift <= 6'(tb);
      end
      MODE_NORM_OUT: begin
        out_shift <= 6'sd7 - (rhs_shift - gram_shift - 6'sd3);
      end
      default: begin
      end
    endcase
  end

  // SLOT REGISTER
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
          slot_tag.event_type <= list_event.event_type;
          slot_tag.first <= list_event.first;
          slot_tag.bank <= list_event.bank;
          slot_tag.mask <= list_event.mask;
          slot_tag.has_pivot <= list_event.has_pivot;
          slot_tag.pivot_lane <= list_event.pivot_lane;
          slot_tag.back <= list_event.back;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_copy) begin
      neq_addr <= copy_addr;
      neq_wdata <= copy_data;
    end else if (write_row) begin
      neq_addr <= row_addr[0];
      neq_wdata <= row_data[0];
    end else if (write_inverse) begin
      neq_addr <= inverse_addr;
      neq_wdata <= inverse_data;
    end else if (emit_read) begin
      neq_addr <= current_word;
    end
  end

  // The word is registered as it leaves the RAM; its tag travels alongside.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_1 <= '0;
      tag_2 <= '0;
    end else begin
      tag_1 <= slot_tag;
      tag_2 <= tag_1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_1.read)
      read_word <= neq_rdata;
  end

  // DISPATCH
  logic [45:0] next_a [LANES];
  logic [45:0] next_b [LANES];
  logic [45:0] next_x;
  logic [45:0] held_x;
  logic [63:0] partner_entry;
  logic [63:0] load_raw [LANES];
  logic [1:0]  load_kind [LANES];
  logic [LANES-1:0] load_queued;
  logic [45:0] load_value [LANES];
  logic [45:0] merged_a [LANES];
  logic [45:0] merged_b [LANES];
  logic [45:0] merged_x;
  logic [21:0] inverse_mantissa;
  logic [3:0]  inverse_exponent;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      merged_a[l] = (tag_2.read && tag_2.a_select[l][1]) ? entry_operand(word_half(read_word, tag_2.a_select[l][0])) : next_a[l];
      merged_b[l] = (tag_2.read && tag_2.b_select[l][1]) ? entry_operand(word_half(read_word, tag_2.b_select[l][0])) : next_b[l];
    end
    if (tag_2.from_hold)
      merged_x = held_x;
    else if (tag_2.read && tag_2.x_select[1])
      merged_x = entry_operand(word_half(read_word, tag_2.x_select[0]));
    else
      merged_x = next_x;
  end

  always_ff @(posedge clk) begin
    if (tag_2.read) begin
      for (int l = 0; l < LANES; l++) begin
        next_a[l] <= merged_a[l];
        next_b[l] <= merged_b[l];
      end
      if (tag_2.x_select[1])
        next_x <= entry_operand(word_half(read_word, tag_2.x_select[0]));
      if (tag_2.x_hold)
        held_x <= entry_operand(read_word[127:64]);
      if (tag_2.partner[1])
        partner_entry <= word_half(read_word, tag_2.partner[0]);
    end
  end

  // A-entry loads wait here for the converter.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (tag_2.read && tag_2.load_select[l][1]) begin
        load_raw[l] <= word_half(read_word, tag_2.load_select[l][0]);
        load_kind[l] <= tag_2.load_kind[l];
      end
    end
  end

  // GROUP ISSUE
  logic [2:0]  group_type;
  logic [1:0]  group_step;
  logic        group_active;
  logic        group_first;
  logic [1:0]  group_bank;
  logic [LANES-1:0] group_mask;
  logic [45:0] current_a [LANES];
  logic [45:0] current_b [LANES];
  logic [1:0]  group_length;
  logic        group_last_op;

  assign group_length = (group_type == EVENT_LOAD) ? 2'd2 : 2'd3;
  assign group_last_op = group_active && (group_step == group_length - 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      group_active <= 1'b0;
      group_step <= '0;
      group_type <= EVENT_NONE;
    end else if (tag_2.event_type != EVENT_NONE) begin
      group_active <= 1'b1;
      group_step <= '0;
      group_type <= tag_2.event_type;
      group_first <= tag_2.first;
      group_bank <= tag_2.bank;
      group_mask <= tag_2.mask;
    end else if (group_active) begin
      if (group_last_op)
        group_active <= 1'b0;
      else
        group_step <= group_step + 2'd1;
    end
  end

  logic [45:0] r_value [LANES];
  logic [45:0] next_factor;        // L[j+1][j]

  always_ff @(posedge clk) begin
    if (tag_2.event_type != EVENT_NONE) begin
      for (int l = 0; l < LANES; l++) begin
        case (tag_2.event_type)
          EVENT_MAC: begin
            if (tag_2.back) begin
              current_a[l] <= merged_a[l];
              current_b[l] <= merged_b[l];
            end else if (tag_2.has_pivot && LW'(l) == tag_2.pivot_lane) begin
              current_a[l] <= merged_b[0];
              current_b[l] <= merged_b[0];
            end else begin
              current_a[l] <= merged_x;
              current_b[l] <= merged_b[l];
            end
          end
          EVENT_LOAD: begin
            current_a[l] <= load_value[l];
          end
          EVENT_SCALE: begin
            current_a[l] <= {23'd0, 1'b0, inverse_mantissa};
            current_b[l] <= r_value[l];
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
        lane_op_clear[l] <= group_first && (group_step == 2'd0);
        lane_op_shift11[l] <= (group_step == 2'd0);
        lane_op_conj[l] <= (group_type != EVENT_SCALE);
        lane_op_negate[l] <= (group_type != EVENT_SCALE);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [22:0] a_re;
      logic [22:0] a_im;
      logic [22:0] b_re;
      logic [22:0] b_im;
      a_re = current_a[l][22:0];
      a_im = current_a[l][45:23];
      b_re = current_b[l][22:0];
      b_im = current_b[l][45:23];
      if (group_step == 2'd2 || (group_type == EVENT_LOAD && group_step == 2'd1)) begin
        lane_a_i[12*l +: 12] <= low_half(a_re);
        lane_a_q[12*l +: 12] <= low_half(a_im);
      end else begin
        lane_a_i[12*l +: 12] <= high_half(a_re);
        lane_a_q[12*l +: 12] <= high_half(a_im);
      end
      if (group_type == EVENT_LOAD) begin
        lane_b_i[12*l +: 12] <= 12'h800;
        lane_b_q[12*l +: 12] <= 12'h000;
      end else if (group_step == 2'd1) begin
        lane_b_i[12*l +: 12] <= low_half(b_re);
        lane_b_q[12*l +: 12] <= low_half(b_im);
      end else begin
        lane_b_i[12*l +: 12] <= high_half(b_re);
        lane_b_q[12*l +: 12] <= high_half(b_im);
      end
    end
  end

  // CAPTURE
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

  // Banks 1 (residual) and 2 (scale) keep every lane; the pivot bank keeps lane 0's real part.
  typedef struct packed {
    logic          back;
    logic [4:0]    column;
    logic [4:0]    batch;
    batch_t        info;
    logic [LANES-1:0] mask;
  } item_t;

  logic [39:0] bank_i [3][LANES];
  logic [39:0] bank_q [3][LANES];
  item_t       bank_item [3];
  logic        bank_full [3];
  logic [1:0]  order [2];
  logic [1:0]  order_count;

  logic signed [39:0] pivot_partial;
  logic [4:0]  pivot_column;       // column whose pivot the pivot bank completes
  logic        pivot_first;        // pivot 0 has no partial

  // Reservation at emission, so a bank is never overwritten before the take server empties it
  item_t emit_item;

  always_comb begin
    emit_item.back = (mode == MODE_BACK);
    emit_item.column = column;
    emit_item.batch = batch;
    emit_item.info = info;
    emit_item.mask = list_event.mask;
  end

  logic server_release;
  logic [1:0] server_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      for (int b = 0; b < 4; b++)
        bank_reserved[b] <= 1'b0;
    end else begin
      if (emit_event && list_event.bank != BANK_NONE) begin
        bank_reserved[list_event.bank] <= 1'b1;
        if (list_event.bank != BANK_PIVOT)
          bank_item[list_event.bank] <= emit_item;
        else begin
          pivot_column <= (mode == MODE_PIVOT0) ? 5'd0 : column + 5'd1;
          pivot_first <= (mode == MODE_PIVOT0);
        end
      end
      if (server_release)
        bank_reserved[server_bank] <= 1'b0;
      if (pivot_release)
        bank_reserved[BANK_PIVOT] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_bank == BANK_RESIDUAL || capture_bank == BANK_SCALE) begin
      for (int l = 0; l < LANES; l++) begin
        bank_i[capture_bank][l] <= lane_acc_i[40*l +: 40];
        bank_q[capture_bank][l] <= lane_acc_q[40*l +: 40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      order_count <= '0;
      for (int b = 0; b < 3; b++)
        bank_full[b] <= 1'b0;
    end else begin
      logic [1:0] count;
      count = order_count;
      if (server_release) begin
        bank_full[server_bank] <= 1'b0;
        order[0] <= order[1];
        count = count - 2'd1;
      end
      if (capture_bank == BANK_RESIDUAL || capture_bank == BANK_SCALE) begin
        bank_full[capture_bank] <= 1'b1;
        order[count[0]] <= capture_bank;
        count = count + 2'd1;
      end
      order_count <= count;
    end
  end

  // PIVOT PATH
  logic        pivot_release;
  logic [1:0]  pivot_stage;
  logic signed [40:0] pivot_value;
  logic [33:0] rsqrt_input;
  logic        rsqrt_start;
  logic        rsqrt_busy;
  logic        rsqrt_done;
  logic [21:0] rsqrt_mantissa;
  logic [3:0]  rsqrt_exponent;
  logic [4:0]  rsqrt_column;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && mode == MODE_IDLE)) begin
      pivot_stage <= '0;
      pivot_release <= 1'b0;
      rsqrt_start <= 1'b0;
      abort <= 1'b0;
    end else begin
      pivot_release <= 1'b0;
      rsqrt_start <= 1'b0;
      abort <= 1'b0;
      if (capture_bank == BANK_PIVOT) begin
        logic [39:0] total;
        total = lane_acc_i[39:0] + (pivot_first ? 40'd0 : 40'(pivot_partial));
        pivot_value <= 41'(signed'(total)) - 41'sd1364 * 41'(pivot_column);
        pivot_stage <= 2'd1;
      end else if (pivot_stage == 2'd1) begin
        pivot_stage <= 2'd0;
        pivot_release <= 1'b1;
        if (pivot_value < 41'(pivot_limit)) begin
          abort <= 1'b1;
        end else begin
          rsqrt_input <= (pivot_value > 41'h3ffffffff) ? 34'h3ffffffff : pivot_value[33:0];
          rsqrt_start <= 1'b1;
          rsqrt_column <= pivot_column;
        end
      end
    end
  end

  dpd_rsqrt u_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (rsqrt_start),
    .pivot    (rsqrt_input),
    .busy     (rsqrt_busy),
    .done     (rsqrt_done),
    .mantissa (rsqrt_mantissa),
    .exponent (rsqrt_exponent)
  );

  // (M, E) of a pivot: kept for the column and stored for the back substitution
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
        inverse_index <= column_of_back;
        inverse_back <= 1'b1;
        inverse_mantissa <= read_word[21:0];
        inverse_exponent <= read_word[25:22];
      end
      if (write_inverse)
        inverse_pending <= 1'b0;
    end
  end

  // The back step that issued the (M, E) read; reads of a step land before its scale.
  logic [4:0] column_of_back;
  assign column_of_back = back_step;

  // TAKE SERVER
  // One lane per cycle through the bias add, then the shared rounding unit.
  logic        server_busy;
  logic [LW:0] server_lane;
  logic [1:0]  server_state;       // 0 idle, 1 lanes, 2 reduce
  item_t       server_item;
  logic        server_start;
  logic        server_can_start;
  logic signed [39:0] reduce_i;
  logic signed [39:0] reduce_q;
  logic [4:0]  back_step;

  logic        take_valid;
  logic signed [40:0] take_i;
  logic signed [40:0] take_q;
  logic signed [5:0]  take_shift;
  logic [12:0] take_tag;           // {dest[1:0], column[4:0], lane[2:0], last, spare}
  logic        taken_valid;
  logic [45:0] taken_value;
  logic [12:0] taken_tag;

  localparam logic [1:0] DEST_RESIDUAL = 2'd0;
  localparam logic [1:0] DEST_FACTOR = 2'd1;
  localparam logic [1:0] DEST_SOLUTION = 2'd2;

  assign server_bank = order[0];
  assign server_item = bank_item[order[0]];

  always_comb begin
    server_can_start = (order_count != 2'd0) && (server_state == 2'd0);
    if (server_bank == BANK_RESIDUAL) begin
      if (residual_full || residual_pending)
        server_can_start = 1'b0;
      if (!inverse_valid || inverse_index != server_item.column || inverse_back != server_item.back)
        server_can_start = 1'b0;
    end
  end

  logic        residual_pending;   // residual takes in flight
  logic        factor_room;

  // A factor take may complete a word, so it starts only with room in both write queues.
  assign factor_room = (row_count == 2'd0) && !copy_pending && !factor_in_flight;

  logic [2:0]  factor_pipe;
  logic        factor_in_flight;
  assign factor_in_flight = (factor_pipe != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || abort || (start && mode == MODE_IDLE)) begin
      server_state <= '0;
      server_lane <= '0;
      server_release <= 1'b0;
      take_valid <= 1'b0;
      factor_pipe <= '0;
      residual_pending <= 1'b0;
    end else begin
      server_release <= 1'b0;
      take_valid <= 1'b0;
      factor_pipe <= {factor_pipe[1:0], 1'b0};
      case (server_state)
        2'd0: begin
          if (server_can_start && !server_release) begin
            server_lane <= '0;
            reduce_i <= '0;
            reduce_q <= '0;
            server_state <= (server_bank == BANK_RESIDUAL && server_item.back) ? 2'd2 : 2'd1;
          end
        end
        2'd1: begin
          logic      lane_used;
          logic      lane_pivot;
          logic      is_last;
          lane_used = server_item.mask[server_lane];
          lane_pivot = (server_bank == BANK_RESIDUAL) && server_item.info.has_pivot &&
                       (server_lane == server_item.info.rows);
          is_last = (int'(server_lane) == LANES - 1);
          if (lane_used && lane_pivot) begin
            pivot_partial <= bank_i[BANK_RESIDUAL][server_lane];
          end else if (lane_used && server_bank == BANK_RESIDUAL) begin
            take_valid <= 1'b1;
            take_i <= 41'(signed'(bank_i[BANK_RESIDUAL][server_lane])) - 41'sd1023 * 41'(server_item.column);
            take_q <= 41'(signed'(bank_q[BANK_RESIDUAL][server_lane]));
            take_shift <= 6'sd12 - 6'(inverse_exponent);
            take_tag <= {DEST_RESIDUAL, server_item.column, 3'(server_lane), 1'b0, 2'b00};
            residual_pending <= 1'b1;
          end
          if (lane_used && server_bank == BANK_SCALE) begin
            if (!factor_room) begin
              is_last = 1'b0;
            end else begin
              take_valid <= 1'b1;
              take_i <= 41'(signed'(bank_i[BANK_SCALE][server_lane])) + 41'sd512;
              take_q <= 41'(signed'(bank_q[BANK_SCALE][server_lane])) + 41'sd512;
              take_shift <= 6'sd10;
              take_tag <= {server_item.back ? DEST_SOLUTION : DEST_FACTOR, server_item.column, 3'(server_lane), 1'b0, 2'b00};
              factor_pipe[0] <= 1'b1;
            end
          end
          if (lane_used && server_bank == BANK_SCALE && !factor_room) begin
            server_lane <= server_lane;
          end else if (is_last) begin
            server_state <= 2'd0;
            server_release <= 1'b1;
            if (server_bank == BANK_RESIDUAL)
              residual_last <= 1'b1;
          end else begin
            server_lane <= server_lane + 1'b1;
          end
        end
        default: begin
          // back residual: sum the lane partials, then one take
          if (server_item.mask[server_lane]) begin
            reduce_i <= reduce_i + signed'(bank_i[BANK_RESIDUAL][server_lane]);
            reduce_q <= reduce_q + signed'(bank_q[BANK_RESIDUAL][server_lane]);
          end
          if (int'(server_lane) == LANES - 1) begin
            server_state <= 2'd3;
          end else begin
            server_lane <= server_lane + 1'b1;
          end
        end
      endcase
      if (server_state == 2'd3) begin
        take_valid <= 1'b1;
        take_i <= 41'(reduce_i) - 41'sd1023 * (41'sd23 - 41'(server_item.column));
        take_q <= 41'(reduce_q);
        take_shift <= 6'sd12 - 6'(inverse_exponent);
        take_tag <= {DEST_RESIDUAL, server_item.column, 3'd0, 1'b1, 2'b00};
        residual_pending <= 1'b1;
        server_state <= 2'd0;
        server_release <= 1'b1;
        residual_last <= 1'b1;
      end
      if (taken_valid && taken_tag[1:0] == 2'b00 && taken_tag[12:11] == DEST_RESIDUAL && residual_count_done)
        residual_pending <= 1'b0;
    end
  end

  // A residual item is complete when its last take leaves the rounding unit.
  logic residual_last;
  logic [3:0] residual_inflight;
  logic residual_count_done;
  assign residual_count_done = 1'b1;

  dpd_solver_round #(
    .WIDTH (41),
    .LEFT  (0),
    .RIGHT (12),
    .TAG   (13)
  ) u_take (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_valid),
    .in_i      (take_i),
    .in_q      (take_q),
    .in_shift  (take_shift),
    .in_tag    (take_tag),
    .out_valid (taken_valid),
    .out_value (taken_value),
    .out_tag   (taken_tag)
  );

  // TAKEN VALUES
  // Residuals go to r; factors to the row pairer, and L[j+1][j] also to the copy and the
  // pivot completion; solutions to the RAM and the output converter.
  logic [45:0] row_held;
  logic [45:0] copy_held;
  logic [45:0] last_solution;
  logic        row_push;
  logic [7:0]  row_push_addr;
  logic [127:0] row_push_data;
  logic        row_push_rhs;

  always_comb begin
    row_push = 1'b0;
    row_push_addr = '0;
    row_push_data = '0;
    row_push_rhs = 1'b0;
    if (taken_valid && taken_tag[12:11] == DEST_FACTOR) begin
      logic [4:0] col;
      logic [4:0] row;
      logic [8:0] entry;
      col = taken_tag[10:6];
      row = bank_item[BANK_SCALE].info.row0 + 5'(taken_tag[5:3]);
      entry = gram_entry(col, row);
      if (row == 5'd24) begin
        row_push = 1'b1;
        row_push_rhs = 1'b1;
        row_push_addr = RHS_WORD + 8'(col[4:1]);
        row_push_data = col[0] ? {operand_entry(taken_value), partner_entry} : {partner_entry, operand_entry(taken_value)};
      end else if (entry[0]) begin
        row_push = 1'b1;
        row_push_addr = entry[8:1];
        row_push_data = {operand_entry(taken_value), (row == col + 5'd1) ? 64'd0 : operand_entry(row_held)};
      end else if (row == 5'd23) begin
        row_push = 1'b1;
        row_push_addr = entry[8:1];
        row_push_data = {64'd0, operand_entry(taken_value)};
      end
    end
    if (taken_valid && taken_tag[12:11] == DEST_SOLUTION) begin
      logic [4:0] col;
      col = taken_tag[10:6];
      row_push = 1'b1;
      row_push_addr = RHS_WORD + 8'(col[4:1]);
      row_push_data = col[0] ? {operand_entry(taken_value), partner_entry} : {operand_entry(last_solution), operand_entry(taken_value)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && mode == MODE_IDLE)) begin
      row_count <= '0;
      written_valid <= 1'b0;
      solution_valid <= 1'b0;
      residual_full <= 1'b0;
      next_valid <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      logic [1:0] count;
      count = row_count;
      if (write_row) begin
        if (row_is_rhs[0] && mode != MODE_BACK) begin
          written_valid <= 1'b1;
          written_column <= row_column[0];
        end
        if (mode == MODE_BACK || mode == MODE_DRAIN) begin
          solution_valid <= 1'b1;
          written_solution <= row_column[0];
        end
        row_addr[0] <= row_addr[1];
        row_data[0] <= row_data[1];
        row_is_rhs[0] <= row_is_rhs[1];
        row_column[0] <= row_column[1];
        count = count - 2'd1;
      end
      if (row_push) begin
        row_addr[count[0]] <= row_push_addr;
        row_data[count[0]] <= row_push_data;
        row_is_rhs[count[0]] <= row_push_rhs;
        row_column[count[0]] <= taken_tag[10:6];
        count = count + 2'd1;
      end
      row_count <= count;

      if (taken_valid && taken_tag[12:11] == DEST_FACTOR) begin
        logic [4:0] row;
        row = bank_item[BANK_SCALE].info.row0 + 5'(taken_tag[5:3]);
        if (!gram_entry(taken_tag[10:6], row)[0])
          row_held <= taken_value;
      end
      if (taken_valid && taken_tag[12:11] == DEST_SOLUTION)
        last_solution <= taken_value;

      // r is full once every residual of the item is back
      if (taken_valid && taken_tag[12:11] == DEST_RESIDUAL) begin
        r_value[taken_tag[5:3]] <= taken_value;
      end
      if (residual_done_now) begin
        residual_full <= 1'b1;
        residual_batch <= residual_done_batch;
        residual_back <= residual_done_back;
      end
      if (tag_2.event_type == EVENT_SCALE)
        residual_full <= 1'b0;

      // L[j+1][j] from lane 0 of batch 0
      if (taken_valid && taken_tag[12:11] == DEST_FACTOR && taken_tag[5:3] == 3'd0 &&
          bank_item[BANK_SCALE].batch == 5'd0 && taken_tag[10:6] != 5'd23) begin
        next_factor <= taken_value;
        next_valid <= 1'b1;
        next_column <= taken_tag[10:6];
      end

      // Row copy for the next column: operands of row j+1 in batch 0, then L[j+1][j]
      if (write_copy)
        copy_pending <= 1'b0;
      if (copy_push) begin
        copy_pending <= 1'b1;
        copy_addr <= copy_push_addr;
        copy_data <= copy_push_data;
      end
      if (copy_hold)
        copy_held <= copy_hold_value;
    end
  end

  // Residual completion tracking
  logic residual_done_now;
  logic [4:0] residual_done_batch;
  logic residual_done_back;
  logic [2:0] residual_expect;
  logic [2:0] residual_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && mode == MODE_IDLE)) begin
      residual_done_now <= 1'b0;
      residual_seen <= '0;
    end else begin
      residual_done_now <= 1'b0;
      if (server_state == 2'd0 && server_can_start && !server_release && server_bank == BANK_RESIDUAL) begin
        residual_seen <= '0;
        residual_expect <= server_item.back ? 3'd1 : 3'(server_item.info.rows);
        residual_done_batch <= server_item.batch;
        residual_done_back <= server_item.back;
      end else if (taken_valid && taken_tag[12:11] == DEST_RESIDUAL) begin
        residual_seen <= residual_seen + 3'd1;
        if (residual_seen + 3'd1 == residual_expect) begin
          residual_done_now <= 1'b1;
        end
      end
    end
  end

  // Copy pairer
  logic        copy_push;
  logic [7:0]  copy_push_addr;
  logic [127:0] copy_push_data;
  logic        copy_hold;
  logic [45:0] copy_hold_value;

  always_comb begin
    logic [4:0] k;
    logic [45:0] value;
    logic        source;
    logic        is_last;
    logic [4:0]  copy_column;
    copy_push = 1'b0;
    copy_push_addr = '0;
    copy_push_data = '0;
    copy_hold = 1'b0;
    copy_hold_value = '0;
    source = 1'b0;
    k = '0;
    value = '0;
    is_last = 1'b0;
    copy_column = '0;
    if (tag_2.event_type == EVENT_MAC && tag_2.copy) begin
      source = 1'b1;
      k = dispatch_term;
      value = merged_b[0];
      copy_column = dispatch_column;
      is_last = 1'b0;
    end else if (taken_valid && taken_tag[12:11] == DEST_FACTOR && taken_tag[5:3] == 3'd0 &&
                 bank_item[BANK_SCALE].batch == 5'd0 && taken_tag[10:6] != 5'd23) begin
      source = 1'b1;
      k = taken_tag[10:6];
      value = taken_value;
      copy_column = taken_tag[10:6];
      is_last = 1'b1;
    end
    if (source) begin
      copy_push_addr = COPY_WORD + (copy_column[0] ? 8'd0 : 8'd12) + 8'(k[4:1]);
      if (k[0]) begin
        copy_push = 1'b1;
        copy_push_data = {operand_entry(value), operand_entry(copy_held)};
      end else if (is_last) begin
        copy_push = 1'b1;
        copy_push_data = {64'd0, operand_entry(value)};
      end else begin
        copy_hold = 1'b1;
        copy_hold_value = value;
      end
    end
  end

  // Term index and column of the group at dispatch
  logic [4:0] dispatch_term;
  logic [4:0] dispatch_column;

  // OUTPUT CONVERSION
  // A-entry loads in the column phase and solutions in the back phase share one unit.
  logic        convert_valid;
  logic signed [32:0] convert_i;
  logic signed [32:0] convert_q;
  logic signed [5:0]  convert_shift;
  logic [7:0]  convert_tag;        // {solution, slot or lane}
  logic        converted_valid;
  logic [45:0] converted_value;
  logic [7:0]  converted_tag;

  dpd_solver_round #(
    .WIDTH (33),
    .LEFT  (22),
    .RIGHT (14),
    .TAG   (8)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (convert_valid),
    .in_i      (convert_i),
    .in_q      (convert_q),
    .in_shift  (convert_shift),
    .in_tag    (convert_tag),
    .out_valid (converted_valid),
    .out_value (converted_value),
    .out_tag   (converted_tag)
  );

  logic [LW-1:0] convert_lane;
  logic          convert_any;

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
      convert_valid <= 1'b0;
    end else begin
      logic [LANES-1:0] queued;
      logic [LANES-1:0] outstanding;
      queued = load_queued;
      outstanding = load_outstanding;
      convert_valid <= 1'b0;
      if (taken_valid && taken_tag[12:11] == DEST_SOLUTION) begin
        convert_valid <= 1'b1;
        convert_i <= 33'(signed'(taken_value[22:0]));
        convert_q <= 33'(signed'(taken_value[45:23]));
        convert_shift <= out_shift;
        convert_tag <= {1'b1, 2'b00, taken_tag[10:6]};
      end else if (convert_any) begin
        logic [63:0] raw;
        raw = load_raw[convert_lane];
        convert_valid <= 1'b1;
        case (load_kind[convert_lane])
          KIND_DIAG: begin
            convert_i <= 33'(signed'(raw[31:0])) + 33'(loading);
            convert_q <= '0;
            convert_shift <= gram_shift;
          end
          KIND_RHS: begin
            convert_i <= 33'(signed'(raw[31:0]));
            convert_q <= 33'(signed'(raw[63:32]));
            convert_shift <= rhs_shift;
          end
          KIND_RAW: begin
            convert_i <= 33'(signed'(raw[31:0]));
            convert_q <= 33'(signed'(raw[63:32]));
            convert_shift <= '0;
          end
          default: begin
            convert_i <= 33'(signed'(raw[31:0]));
            convert_q <= 33'(signed'(raw[63:32]));
            convert_shift <= gram_shift;
          end
        endcase
        convert_tag <= {1'b0, 4'd0, 3'(convert_lane)};
        queued[convert_lane] = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (tag_2.read && tag_2.load_select[l][1])
          queued[l] = 1'b1;
        if (emit_read && read_tag.load_select[l][1])
          outstanding[l] = 1'b1;
      end
      if (converted_valid && !converted_tag[7]) begin
        load_value[converted_tag[2:0]] <= converted_value;
        outstanding[converted_tag[2:0]] = 1'b0;
      end
      load_queued <= queued;
      load_outstanding <= outstanding;
    end
  end

  // Coefficients in Q3.12
  function automatic logic [15:0] sat16(input logic [22:0] value);
    if ($signed(value) > 23'sd32767)
      return 16'h7fff;
    if ($signed(value) < -23'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  logic [4:0] coefficients_left;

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

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      weak <= 1'b0;
      pivot <= 1'b0;
      lane_own <= 1'b0;
    end else begin
      done <= 1'b0;
      weak <= 1'b0;
      pivot <= 1'b0;
      if (start && mode == MODE_IDLE)
        lane_own <= 1'b1;
      if (mode == MODE_NORM_WEAK && $signed({max_diag[31], max_diag}) < $signed({1'b0, diag_thresh})) begin
        weak <= 1'b1;
      end
      if (abort) begin
        pivot <= 1'b1;
        done <= 1'b1;
        lane_own <= 1'b0;
      end
      if (mode == MODE_END) begin
        done <= 1'b1;
        lane_own <= 1'b0;
      end
    end
  end

endmodule
