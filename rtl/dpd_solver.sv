// Cholesky solve of the normal equations on the lanes, with back substitution and output scaling.
module dpd_solver #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                weak_in,         // largest diagonal below DIAG_THRESH
  input  logic [5:0]          gram_shift,      // signed operand shift of the Gram entries
  input  logic [5:0]          rhs_shift,       // signed operand shift of the right-hand side
  input  logic [4:0]          pivot_floor,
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
  localparam int LW = $clog2(LANES + 1);
  localparam int QUEUE = 4;                     // issue queue depth
  localparam bit WIDE = (LANES > 3);            // a group drains over more cycles than its capture delay
  localparam logic [7:0] ME_WORD = 8'd162;      // (M[j], E[j]) at word 162 + j

  localparam logic [2:0] K_LOAD = 3'd0;
  localparam logic [2:0] K_MAC = 3'd1;
  localparam logic [2:0] K_SCALE = 3'd2;
  localparam logic [2:0] K_FINAL = 3'd3;

  localparam logic [2:0] C_NONE = 3'd0;
  localparam logic [2:0] C_RESID = 3'd1;        // residuals of a column batch, partial pivot in lane 0
  localparam logic [2:0] C_SCALE = 3'd2;        // factors of a column batch
  localparam logic [2:0] C_FINAL = 3'd3;        // last pivot term
  localparam logic [2:0] C_PIVOT0 = 3'd4;
  localparam logic [2:0] C_BRESID = 3'd5;       // back substitution residual
  localparam logic [2:0] C_BSCALE = 3'd6;       // solution

  localparam logic [1:0] D_R = 2'd0;
  localparam logic [1:0] D_FACTOR = 2'd1;
  localparam logic [1:0] D_SOLUTION = 2'd2;
  localparam logic [1:0] D_COEF = 2'd3;

  // ENTRY NUMBERS
  // Gram entry (k, i), k <= i, is 24k - k(k-1)/2 + (i - k). L[i][k] takes the place of A[k][i], L[24][k]
  // and later C[k] the place of B[k] at 300 + k.
  function automatic logic [8:0] row_base(input logic [4:0] k);
    logic [9:0] first;
    first = (10'(k) * (10'd49 - 10'(k))) >> 1;
    return 9'(first);
  endfunction

  function automatic logic [8:0] gram_entry(input logic [4:0] k, input logic [4:0] i);
    return (i == 5'd24) ? 9'd300 + 9'(k) : row_base(k) + 9'(i) - 9'(k);
  endfunction

  // gram_entry(k, i) = entry_origin(k) + i for i <= 23
  function automatic logic [8:0] entry_origin(input logic [4:0] k);
    return row_base(k) - 9'(k);
  endfunction

  function automatic logic [8:0] entry_from(input logic [8:0] origin, input logic [4:0] k, input logic [4:0] i);
    return (i == 5'd24) ? 9'd300 + 9'(k) : origin + 9'(i);
  endfunction

  function automatic logic [45:0] half_of(input logic [127:0] word, input logic high);
    return high ? word[109:64] : word[45:0];
  endfunction

  function automatic logic [11:0] high_half(input logic [22:0] value);
    return value[22:11];
  endfunction

  function automatic logic [11:0] low_half(input logic [22:0] value);
    return {1'b0, value[10:0]};
  endfunction

  // Rows of the first batch of column j: lane 0 carries the partial pivot of row j + 1.
  function automatic logic [4:0] first_rows(input logic [4:0] j);
    if (j == 5'd23)
      return 5'd1;
    return (24 - int'(j) < LANES - 1) ? 5'(24 - int'(j)) : 5'(LANES - 1);
  endfunction

  function automatic logic [4:0] batch_count(input logic [4:0] j);
    int rest;
    rest = 24 - int'(j) - int'(first_rows(j));
    return 5'(1 + (rest + LANES - 1) / LANES);
  endfunction

  // STEP DESCRIPTORS
  typedef struct packed {
    logic [2:0]       kind;
    logic             pad;        // a load with no products after it takes a third, idle cycle
    logic             set;
    logic [LANES-1:0] mask;
    logic [LANES-1:0] conj;       // load conjugates, per lane
    logic             partial;    // lane 0 takes its own value for a and b
    logic [2:0]       capture;    // the step ends a group whose sums are taken
    logic [4:0]       column;     // column j, or step j of the back substitution
    logic [4:0]       batch;
    logic [4:0]       row0;       // row of the first row lane
    logic             need_e;     // wait for (M, E) of the column
    logic             back;
  } step_t;

  // CONTROL
  typedef enum logic [2:0] {
    P_IDLE,
    P_PIVOT0,
    P_COLUMN,
    P_BACK,
    P_END
  } program_t;

  typedef enum logic [2:0] {
    SUB_LOAD,
    SUB_MAC,
    SUB_SCALE_PREV,
    SUB_SCALE_LAST,
    SUB_FINAL,
    SUB_ME
  } sub_t;

  program_t    prog;
  sub_t        sub;
  logic [4:0]  column;
  logic [4:0]  batch;
  logic [4:0]  kstep;
  logic [4:0]  rows0;
  logic [4:0]  batch_row;         // first row of the batch
  logic [8:0]  column_origin;     // entry_origin(column)
  logic [8:0]  kstep_origin;      // entry_origin(kstep)
  logic [4:0]  batches;
  logic        final_ends_column;
  logic        abort;
  logic        running;
  logic [4:0]  written_columns;   // columns whose factors are all in the RAM
  logic [4:0]  me_written;        // (M, E) words in the RAM
  logic        c_written_valid;
  logic [4:0]  c_written;         // lowest C[j] in the RAM
  logic [4:0]  coef_count;

  // FETCH JOB
  // A step's operands are read one word a cycle into its operand set; every entry of the word that the
  // step needs is routed as it lands. The job is queued for issue when its last read has gone out.
  logic             job_valid;
  step_t            job;
  logic [LANES:0]   job_pending;        // lanes, then x
  logic [8:0]       job_entry [LANES+1];
  logic             job_diag;           // lane 0 loads a pivot diagonal
  logic             job_partner;        // keep the other half of the lane's word
  logic             job_partner_high;
  logic [LW-1:0]    job_partner_lane;
  logic             job_me;             // the (M, E) word of a back step
  logic [4:0]       job_k;
  logic             job_guard;          // the words it reads are in the RAM
  logic             diag_hold;          // a diagonal load waits for the pivot before it

  // ISSUE QUEUE AND SETS
  step_t            queue [QUEUE];
  logic             queue_aged [QUEUE];
  logic [2:0]       queue_count;
  logic             set_next;           // set of the next reading step
  logic [1:0]       set_state [2];      // 0 free, 1 filling or waiting, 2 issuing
  logic [45:0]      set_x [2];
  logic [45:0]      set_v [2][LANES];

  // ISSUE
  logic             cur_active;
  step_t            cur;
  logic [1:0]       cur_index;
  logic [1:0]       cur_length;
  logic             cur_last_cycle;
  logic [1:0]       cur_left;           // op cycles left after this one

  // RESULTS
  logic [45:0]      r_value [LANES];
  logic             r_full;
  logic [4:0]       r_column;
  logic [4:0]       r_batch;
  logic             r_back;
  logic [2:0]       r_last_lane;
  logic [45:0]      next_factor;        // L[j+1][j] for the last pivot term
  logic             next_valid;
  logic [4:0]       next_column;
  logic [21:0]      me_m [2];
  logic [3:0]       me_e [2];
  logic [4:0]       me_index [2];
  logic             me_valid [2];

  logic             port_read;
  logic             port_write;

  // PROGRAM
  // Column j: each batch loads, runs its product steps k = 0 .. j-1, then scales the batch before it;
  // the last batch is scaled at the end and the last term of pivot j + 1 follows the second scale.
  logic       job_take;        // a new job may be set up this cycle
  step_t      next_job;
  logic [LANES:0] next_pending;
  logic [8:0] next_entry [LANES+1];
  logic       next_diag;
  logic       next_partner;
  logic       next_partner_high;
  logic [LW-1:0] next_partner_lane;
  logic       next_me;

  always_comb begin
    logic       partial;
    logic [4:0] row0;
    logic [4:0] row;
    next_job = '0;
    next_pending = '0;
    next_diag = 1'b0;
    next_partner = 1'b0;
    next_partner_high = 1'b0;
    next_partner_lane = '0;
    next_me = 1'b0;
    for (int e = 0; e <= LANES; e++)
      next_entry[e] = '0;
    partial = (batch == 5'd0) && (column != 5'd23);
    row0 = batch_row;
    next_job.column = column;
    next_job.batch = batch;
    next_job.row0 = row0;
    next_job.partial = partial;
    case (prog)
      P_PIVOT0: begin
        next_job.kind = K_LOAD;
        next_job.pad = 1'b1;
        next_job.mask = LANES'(1);
        next_job.capture = C_PIVOT0;
        next_pending[0] = 1'b1;
        next_entry[0] = 9'd0;
        next_diag = 1'b1;
      end
      P_COLUMN: begin
        for (int l = 0; l < LANES; l++) begin
          row = row0 + 5'(l) - 5'(partial);
          if ((partial && l == 0) || (!(partial && l == 0) && row <= 5'd24 &&
              (batch != 5'd0 || 5'(l) < rows0 + 5'(partial))))
            next_job.mask[l] = 1'b1;
        end
        case (sub)
          SUB_LOAD: begin
            next_job.kind = K_LOAD;
            next_job.pad = (column == 5'd0);
            next_job.need_e = (batch != 5'd0);
            next_job.capture = (column == 5'd0) ? C_RESID : C_NONE;
            next_pending[LANES-1:0] = next_job.mask;
            for (int l = 0; l < LANES; l++) begin
              row = row0 + 5'(l) - 5'(partial);
              next_job.conj[l] = !(partial && l == 0);
              if (partial && l == 0)
                next_entry[l] = column_origin + 9'd24;
              else
                next_entry[l] = entry_from(column_origin, column, row);
              // The row-24 load keeps the other half of its word, B[j+1], for the write of L[24][j].
              if (next_job.mask[l] && row == 5'd24 && !column[0]) begin
                next_partner = 1'b1;
                next_partner_high = 1'b1;
                next_partner_lane = LW'(l);
              end
            end
            next_diag = partial;
          end
          SUB_MAC: begin
            next_job.kind = K_MAC;
            next_job.capture = (kstep + 5'd1 == column) ? C_RESID : C_NONE;
            next_pending[LANES-1:0] = next_job.mask;
            next_pending[LANES] = 1'b1;
            next_entry[LANES] = kstep_origin + 9'(column);
            for (int l = 0; l < LANES; l++) begin
              row = row0 + 5'(l) - 5'(partial);
              next_entry[l] = entry_from(kstep_origin, kstep, (partial && l == 0) ? column + 5'd1 : row);
            end
          end
          SUB_FINAL: begin
            next_job.kind = K_FINAL;
            next_job.mask = LANES'(1);
            next_job.capture = C_FINAL;
          end
          default: begin
            // Scale of the previous batch, or of the last one
            next_job.kind = K_SCALE;
            next_job.capture = C_SCALE;
            next_job.need_e = 1'b1;
            if (sub == SUB_SCALE_PREV)
              next_job.batch = batch - 5'd1;
            partial = (next_job.batch == 5'd0) && (column != 5'd23);
            next_job.partial = partial;
            if (sub == SUB_SCALE_PREV)
              row0 = (batch == 5'd1) ? column + 5'd1 : batch_row - 5'(LANES);
            next_job.row0 = row0;
            next_job.mask = '0;
            for (int l = 0; l < LANES; l++) begin
              row = row0 + 5'(l) - 5'(partial);
              if (!(partial && l == 0) && row <= 5'd24 &&
                  (next_job.batch != 5'd0 || 5'(l) < rows0 + 5'(partial)))
                next_job.mask[l] = 1'b1;
            end
          end
        endcase
      end
      P_BACK: begin
        next_job.back = 1'b1;
        next_job.partial = 1'b0;
        next_job.mask = LANES'(1);
        case (sub)
          SUB_ME: begin
            next_me = 1'b1;
            next_pending[0] = 1'b1;
            next_entry[0] = {ME_WORD + 8'(column), 1'b0};
          end
          SUB_LOAD: begin
            next_job.kind = K_LOAD;
            next_job.pad = (column == 5'd23);
            next_job.conj = LANES'(1);
            next_job.need_e = 1'b1;
            next_job.capture = (column == 5'd23) ? C_BRESID : C_NONE;
            next_pending[0] = 1'b1;
            next_entry[0] = 9'd300 + 9'(column);
            // y[j-1] beside y[j] is kept for the write of C[j].
            next_partner = column[0];
            next_partner_high = 1'b0;
          end
          SUB_MAC: begin
            next_job.kind = K_MAC;
            next_job.capture = (kstep == column + 5'd1) ? C_BRESID : C_NONE;
            next_pending[0] = 1'b1;
            next_pending[LANES] = 1'b1;
            next_entry[0] = 9'd300 + 9'(kstep);
            next_entry[LANES] = column_origin + 9'(kstep);
          end
          default: begin
            next_job.kind = K_SCALE;
            next_job.capture = C_BSCALE;
            next_job.need_e = 1'b1;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // The program moves on as each job is set up.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      prog <= P_IDLE;
      sub <= SUB_LOAD;
    end else if (prog == P_END) begin
      if (coef_valid && coef_slot == 5'd0)
        prog <= P_IDLE;
    end else if (prog == P_IDLE) begin
      if (start && !weak_in) begin
        prog <= P_PIVOT0;
        column <= '0;
        batch <= '0;
        kstep <= '0;
        batch_row <= 5'd1;
        column_origin <= entry_origin(5'd0);
        kstep_origin <= entry_origin(5'd0);
        rows0 <= first_rows(5'd0);
        batches <= batch_count(5'd0);
      end
    end else if (job_take) begin
      case (prog)
        P_PIVOT0: begin
          prog <= P_COLUMN;
          sub <= SUB_LOAD;
        end
        P_COLUMN: begin
          case (sub)
            SUB_LOAD, SUB_MAC: begin
              if (sub == SUB_LOAD && column != 5'd0) begin
                sub <= SUB_MAC;
                kstep <= '0;
                kstep_origin <= entry_origin(5'd0);
              end else if (sub == SUB_MAC && kstep + 5'd1 != column) begin
                kstep <= kstep + 5'd1;
                kstep_origin <= entry_origin(kstep + 5'd1);
              end else if (batch != 5'd0) begin
                sub <= SUB_SCALE_PREV;
              end else if (batches != 5'd1) begin
                sub <= SUB_LOAD;
                batch <= 5'd1;
                batch_row <= column + 5'd1 + rows0;
              end else begin
                sub <= SUB_SCALE_LAST;
              end
            end
            SUB_SCALE_PREV: begin
              if (batch == 5'd2 && column != 5'd23) begin
                sub <= SUB_FINAL;
                final_ends_column <= 1'b0;
              end else if (batch + 5'd1 != batches) begin
                sub <= SUB_LOAD;
                batch <= batch + 5'd1;
                batch_row <= batch_row + 5'(LANES);
              end else begin
                sub <= SUB_SCALE_LAST;
              end
            end
            SUB_SCALE_LAST, SUB_FINAL: begin
              if (sub == SUB_SCALE_LAST && column != 5'd23 && batches <= 5'd2) begin
                sub <= SUB_FINAL;
                final_ends_column <= 1'b1;
              end else if (sub == SUB_FINAL && !final_ends_column) begin
                if (batch + 5'd1 != batches) begin
                  sub <= SUB_LOAD;
                  batch <= batch + 5'd1;
                  batch_row <= batch_row + 5'(LANES);
                end else begin
                  sub <= SUB_SCALE_LAST;
                end
              end else if (column == 5'd23) begin
                prog <= P_BACK;
                sub <= SUB_ME;
              end else begin
                column <= column + 5'd1;
                column_origin <= entry_origin(column + 5'd1);
                rows0 <= first_rows(column + 5'd1);
                batches <= batch_count(column + 5'd1);
                batch <= '0;
                batch_row <= column + 5'd2;
                sub <= SUB_LOAD;
              end
            end
            default: begin
            end
          endcase
        end
        P_BACK: begin
          case (sub)
            SUB_ME: sub <= SUB_LOAD;
            SUB_LOAD: begin
              if (column == 5'd23) begin
                sub <= SUB_SCALE_LAST;
              end else begin
                sub <= SUB_MAC;
                kstep <= 5'd23;
                kstep_origin <= entry_origin(5'd23);
              end
            end
            SUB_MAC: begin
              if (kstep == column + 5'd1)
                sub <= SUB_SCALE_LAST;
              else begin
                kstep <= kstep - 5'd1;
                kstep_origin <= entry_origin(kstep - 5'd1);
              end
            end
            default: begin
              if (column == 5'd0) begin
                prog <= P_END;
              end else begin
                column <= column - 5'd1;
                column_origin <= entry_origin(column - 5'd1);
                sub <= SUB_ME;
              end
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // FETCH
  // A set may take new words once its last user has at most two op cycles left, since a word lands two
  // edges after its read goes out.
  logic       job_reads;        // the job still has words to read
  logic       job_set_ok;
  logic       job_push;
  logic [7:0] fetch_word;
  logic [LANES:0] fetch_hits;
  logic       fetch_wants;

  typedef struct packed {
    logic [7:0]     word;       // lowest word among the pending entries
    logic [LANES:0] hits;       // pending entries in that word
    logic           last;       // no pending entry outside it
  } fetch_t;

  fetch_t fetch;                // for the pending entries of the job
  fetch_t fetch_new;            // for the job being set up
  fetch_t fetch_rest;           // for the entries left after this cycle's read

  assign job_reads = job_valid && (job_pending != '0);
  assign job_set_ok = job.back && job_me ? 1'b1 :
                      (set_state[job.set] == 2'd0) ||
                      (set_state[job.set] == 2'd2 && cur_active && cur.set == job.set && cur_left <= 2'd1);
  assign fetch_wants = job_reads && job_set_ok && job_guard;

  // The next word to read is chosen a cycle ahead, both for the job being set up and for the entries
  // that a read leaves, so that the read, push and take decisions start from registers. Every entry
  // compares with every other at once, and the hits share one word, so an OR of them gives the word.
  function automatic fetch_t lowest(input logic [LANES:0] pending, input logic [8*(LANES+1)-1:0] words);
    fetch_t result;
    result = '0;
    for (int e = 0; e <= LANES; e++) begin
      result.hits[e] = pending[e];
      for (int f = 0; f <= LANES; f++) begin
        if (f != e && pending[f] && words[8*f +: 8] < words[8*e +: 8])
          result.hits[e] = 1'b0;
      end
      if (result.hits[e])
        result.word = result.word | words[8*e +: 8];
    end
    result.last = ((pending & ~result.hits) == '0);
    return result;
  endfunction

  always_comb begin
    logic [8*(LANES+1)-1:0] new_words;
    logic [8*(LANES+1)-1:0] job_words;
    for (int e = 0; e <= LANES; e++) begin
      new_words[8*e +: 8] = next_entry[e][8:1];
      job_words[8*e +: 8] = job_entry[e][8:1];
    end
    fetch_new = lowest(next_pending, new_words);
    fetch_rest = lowest(job_pending & ~fetch.hits, job_words);
  end

  assign fetch_word = fetch.word;
  assign fetch_hits = fetch.hits;

  // Non-reading jobs go straight to the queue; a reading job goes once its last read is out.
  assign job_push = job_valid && !job_me && (queue_count != 3'(QUEUE)) &&
                    (!job_reads || (port_read && fetch.last));
  assign job_take = (prog == P_PIVOT0 || prog == P_COLUMN || prog == P_BACK) &&
                    (!job_valid || job_push || (job_me && port_read));

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      job_valid <= 1'b0;
      set_next <= 1'b0;
    end else begin
      if (port_read) begin
        job_pending <= job_pending & ~fetch_hits;
        fetch <= fetch_rest;
      end
      if (job_push || (job_me && port_read))
        job_valid <= 1'b0;
      if (job_take) begin
        job_valid <= 1'b1;
        job <= next_job;
        job.set <= set_next;
        if (next_pending[LANES-1:0] != '0 && !next_me)
          set_next <= !set_next;
        job_pending <= next_pending;
        fetch <= fetch_new;
        job_entry <= next_entry;
        job_diag <= next_diag;
        job_partner <= next_partner;
        job_partner_high <= next_partner_high;
        job_partner_lane <= next_partner_lane;
        job_me <= next_me;
        job_k <= kstep;
      end
    end
  end

  // Products of column j read the factors of column k, and the back substitution reads y, C[k] and
  // (M, E) only once they are written. An (M, E) read also waits until the step two back, which used
  // the same registers, has its solution.
  always_comb begin
    job_guard = 1'b1;
    if (job_me)
      job_guard = (me_written > job.column) &&
                  (job.column >= 5'd22 || (c_written_valid && c_written <= job.column + 5'd2));
    else if (job.kind == K_MAC && !job.back)
      job_guard = (job_k < written_columns);
    else if (job.kind == K_MAC)
      job_guard = c_written_valid && (c_written <= job_k);
    else if (job.back && job.kind == K_LOAD)
      job_guard = (written_columns == 5'd24);
    if (diag_hold)
      job_guard = 1'b0;
  end

  // Landing: the tag of each read follows it for two edges.
  typedef struct packed {
    logic             valid;
    logic             set;
    logic [LANES:0]   take;
    logic [LANES:0]   high;
    logic             diag;
    logic             partner;
    logic             partner_high;
    logic             me;
    logic             me_set;
    logic [4:0]       me_index;
  } land_t;

  land_t land [2];
  logic [45:0] partner_value;
  logic [22:0] pivot_diag;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      land[0] <= '0;
      land[1] <= '0;
    end else begin
      land[0] <= '0;
      if (port_read) begin
        land[0].valid <= 1'b1;
        land[0].set <= job.set;
        land[0].take <= fetch_hits;
        for (int e = 0; e <= LANES; e++)
          land[0].high[e] <= job_entry[e][0];
        land[0].diag <= job_diag && fetch_hits[0];
        land[0].partner <= job_partner && fetch_hits[job_partner_lane];
        land[0].partner_high <= job_partner_high;
        land[0].me <= job_me;
        land[0].me_set <= job.column[0];
        land[0].me_index <= job.column;
      end
      land[1] <= land[0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic x_clk;

    dpd_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (land[1].valid && !land[1].me && land[1].set == 1'(s) && land[1].take[LANES]),
      .test_enable (scan_en),
      .gclk        (x_clk)
    );

    logic [45:0] x_word;

    always_ff @(posedge x_clk)
      x_word <= half_of(neq_rdata, land[1].high[LANES]);

    assign set_x[s] = x_word;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic v_clk;

      dpd_clock_gate u_v_gate (
        .clk         (clk),
        .enable      (land[1].valid && !land[1].me && land[1].set == 1'(s) && land[1].take[l]),
        .test_enable (scan_en),
        .gclk        (v_clk)
      );

      logic [45:0] v_word;

      always_ff @(posedge v_clk)
        v_word <= half_of(neq_rdata, land[1].high[l]);

      assign set_v[s][l] = v_word;
    end
  end

  always_ff @(posedge clk) begin
    if (land[1].valid && land[1].diag)
      pivot_diag <= half_of(neq_rdata, land[1].high[0])[22:0];
    if (land[1].valid && land[1].partner)
      partner_value <= half_of(neq_rdata, land[1].partner_high);
  end

  // QUEUE
  step_t head;
  logic  head_aged;
  logic  head_ready;
  logic  pop;
  logic  e_ready;
  logic  me_now;

  assign head = queue[0];
  assign head_aged = queue_aged[0];

  function automatic logic me_ready(input logic [4:0] j);
    return me_valid[j[0]] && me_index[j[0]] == j;
  endfunction

  always_comb begin
    e_ready = me_ready(head.column);
    head_ready = (queue_count != '0) && head_aged;
    if (head.need_e && !e_ready)
      head_ready = 1'b0;
    if (head.kind == K_SCALE && !(r_full && r_column == head.column && r_back == head.back &&
                                  (head.back || r_batch == head.batch)))
      head_ready = 1'b0;
    if (head.kind == K_FINAL && !(next_valid && next_column == head.column))
      head_ready = 1'b0;
  end

  // CAPTURE SPACING
  // The bank takes a group three cycles after its last op and drains it one lane a cycle, so a group
  // of n lanes needs its last op n cycles before the next group's. At three lanes every group step
  // is three op cycles long, which covers it. Wider builds hold the head until the spacing is met.
  logic       capture_hold;
  logic [2:0] capture_gap;        // op cycles the next group must still wait

  function automatic logic [2:0] group_lanes(input step_t step);
    logic [2:0] count;
    if (step.capture inside {C_FINAL, C_PIVOT0, C_BRESID, C_BSCALE})
      return 3'd1;
    count = '0;
    for (int l = 0; l < LANES; l++)
      count = count + 3'(step.mask[l]);
    return count;
  endfunction

  if (WIDE) begin : g_spacing
    logic [2:0] gap_now;
    logic [2:0] head_length;

    assign gap_now = (cur_last_cycle && cur.capture != C_NONE) ? group_lanes(cur) : capture_gap;
    assign head_length = (head.kind == K_LOAD && !head.pad) ? 3'd2 : 3'd3;
    assign capture_hold = (head.capture != C_NONE) && (gap_now > head_length);

    always_ff @(posedge clk) begin
      if (!rst_n || abort)
        capture_gap <= '0;
      else if (cur_last_cycle && cur.capture != C_NONE)
        capture_gap <= group_lanes(cur) - 3'd1;
      else if (capture_gap != '0)
        capture_gap <= capture_gap - 3'd1;
    end
  end else begin : g_no_spacing
    assign capture_hold = 1'b0;
    assign capture_gap = '0;
  end

  assign pop = head_ready && (!cur_active || cur_left == 2'd0) && !abort && !capture_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      queue_count <= '0;
      for (int q = 0; q < QUEUE; q++)
        queue_aged[q] <= 1'b0;
    end else begin
      logic [2:0] count;
      count = queue_count;
      if (pop) begin
        for (int q = 0; q < QUEUE - 1; q++) begin
          queue[q] <= queue[q+1];
          queue_aged[q] <= queue_aged[q+1] || (32'(q + 1) < 32'(count));
        end
        count = count - 3'd1;
      end else begin
        for (int q = 0; q < QUEUE; q++)
          queue_aged[q] <= queue_aged[q] || (32'(q) < 32'(count));
      end
      if (job_push) begin
        queue[count[1:0]] <= job;
        queue_aged[count[1:0]] <= 1'b0;
        count = count + 3'd1;
      end
      queue_count <= count;
    end
  end

  // Set states follow the jobs and the issue.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      set_state[0] <= 2'd0;
      set_state[1] <= 2'd0;
    end else begin
      // 1: queued, 2: issuing
      for (int s = 0; s < 2; s++) begin
        if (pop && head.kind inside {K_LOAD, K_MAC} && head.set == 1'(s))
          set_state[s] <= 2'd2;
        else if (job_push && job.kind inside {K_LOAD, K_MAC} && job.set == 1'(s))
          set_state[s] <= 2'd1;
        else if (cur_last_cycle && cur.kind inside {K_LOAD, K_MAC} && cur.set == 1'(s) && set_state[s] == 2'd2)
          set_state[s] <= 2'd0;
      end
    end
  end

  // ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      cur_active <= 1'b0;
      cur_index <= '0;
      cur_left <= '0;
    end else if (pop) begin
      cur_active <= 1'b1;
      cur <= head;
      cur_index <= '0;
      cur_left <= (head.kind == K_LOAD && !head.pad) ? 2'd1 : 2'd2;
    end else if (cur_active) begin
      if (cur_left == 2'd0) begin
        cur_active <= 1'b0;
      end else begin
        cur_index <= cur_index + 2'd1;
        cur_left <= cur_left - 2'd1;
      end
    end
  end

  assign cur_last_cycle = cur_active && (cur_left == 2'd0);

  // Lane operands
  logic [21:0] scale_m;

  assign scale_m = me_m[cur.column[0]];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [45:0] a;
      logic [45:0] b;
      logic        a_low;
      logic        b_low;
      a = set_x[cur.set];
      b = set_v[cur.set][l];
      case (cur.kind)
        K_LOAD: a = set_v[cur.set][l];
        K_MAC: if (cur.partial && l == 0) a = set_v[cur.set][0];
        K_SCALE: begin
          a = {24'd0, scale_m};
          b = r_value[l];
        end
        default: begin
          a = next_factor;
          b = next_factor;
        end
      endcase
      a_low = (cur.kind == K_LOAD) ? (cur_index == 2'd1) : (cur_index == 2'd2);
      b_low = (cur_index == 2'd1);
      lane_a_i[12*l +: 12] = a_low ? low_half(a[22:0]) : high_half(a[22:0]);
      lane_a_q[12*l +: 12] = a_low ? low_half(a[45:23]) : high_half(a[45:23]);
      if (cur.kind == K_LOAD) begin
        lane_b_i[12*l +: 12] = 12'h800;
        lane_b_q[12*l +: 12] = 12'h000;
      end else begin
        lane_b_i[12*l +: 12] = b_low ? low_half(b[22:0]) : high_half(b[22:0]);
        lane_b_q[12*l +: 12] = b_low ? low_half(b[45:23]) : high_half(b[45:23]);
      end
      lane_op_valid[l] = cur_active && cur.mask[l] && !(cur.kind == K_LOAD && cur_index == 2'd2);
      lane_op_clear[l] = (cur_index == 2'd0) && (cur.kind != K_MAC);
      lane_op_shift11[l] = (cur_index == 2'd0);
      lane_op_conj[l] = (cur.kind == K_LOAD) ? cur.conj[l] : (cur.kind != K_SCALE);
      lane_op_negate[l] = (cur.kind != K_SCALE);
    end
  end

  // CAPTURE
  // A group's sums sit in the accumulators for exactly one cycle, three cycles after its last op.
  typedef struct packed {
    logic [2:0]       capture;
    logic [4:0]       column;
    logic [4:0]       batch;
    logic [4:0]       row0;
    logic             partial;
    logic [LANES-1:0] mask;
  } group_t;

  group_t   capture_line [3];
  group_t   bank;
  logic [14:0] group_bias;        // 1023 n for the residual of the group before capture
  logic [LANES-1:0] bank_left;
  logic [40:0] bank_i [LANES];     // residual lanes with the bias taken off
  logic [39:0] bank_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int d = 0; d < 3; d++)
        capture_line[d].capture <= C_NONE;
    end else begin
      capture_line[0].capture <= cur_last_cycle ? cur.capture : C_NONE;
      capture_line[0].column <= cur.column;
      capture_line[0].batch <= cur.batch;
      capture_line[0].row0 <= cur.row0;
      capture_line[0].partial <= cur.partial;
      capture_line[0].mask <= cur.mask;
      capture_line[1] <= capture_line[0];
      capture_line[2] <= capture_line[1];
    end
  end

  logic bank_clk;

  dpd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (capture_line[2].capture != C_NONE),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // The residual bias is taken off as the sums are captured, so that the drain is a plain lane select.
  always_ff @(posedge clk) begin
    if (capture_line[1].capture != C_NONE)
      group_bias <= 15'(1023 * ((capture_line[1].capture == C_BRESID) ? 23 - int'(capture_line[1].column) :
                                                                         int'(capture_line[1].column)));
  end

  always_ff @(posedge bank_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (capture_line[2].capture == C_BRESID ||
          (capture_line[2].capture == C_RESID && !(capture_line[2].partial && l == 0)))
        bank_i[l] <= 41'($signed(lane_acc_i[40*l +: 40])) - 41'(group_bias);
      else
        bank_i[l] <= 41'($signed(lane_acc_i[40*l +: 40]));
      bank_q[l] <= lane_acc_q[40*l +: 40];
    end
    bank <= capture_line[2];
  end

  // DRAIN
  // One lane a cycle into the rounding unit. Residuals wait for the column's exponent and for the
  // residual registers to be free; the pivot sums skip the unit.
  logic        drain_valid;
  logic [LW-1:0] drain_lane;
  logic        drain_blocked;
  logic        take_valid;
  logic [40:0] take_i;
  logic [40:0] take_q;
  logic [5:0]  take_amount;
  logic [5:0]  take_inverted;
  logic        take_bump;
  logic [15:0] take_tag;       // {destination, lane, row, column}
  logic        taken_valid;
  logic [45:0] taken_value;
  logic [15:0] taken_tag;
  logic        coef_pending;
  logic [45:0] coef_value;
  logic [4:0]  coef_index;
  logic [5:0]  out_amount;
  logic [39:0] pivot_partial;
  logic        pivot_go;
  logic [39:0] pivot_sum_in;
  logic        pivot_first;       // pivot 0 has no partial

  // A residual group waits for the scale that reads the residual registers. Wider builds let it in at
  // that scale's first op rather than after its last, because a full group would otherwise still be
  // draining when the scale's own group lands in the bank. The first new residual is written three
  // edges later, after the scale's last read.
  logic r_release;
  logic r_filling;                // a residual group is still landing in the residual registers
  logic bank_started;             // a residual lane of the bank's group has drained
  logic r_drain;

  assign r_release = WIDE && cur_active && cur.kind == K_SCALE && cur_index == 2'd0;

  always_comb begin
    drain_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (bank_left[l])
        drain_lane = LW'(l);
    end
    drain_valid = (bank_left != '0);
    drain_blocked = 1'b0;
    if ((bank.capture == C_RESID && !(bank.partial && drain_lane == '0)) || bank.capture == C_BRESID)
      drain_blocked = !me_ready(bank.column) || (r_full && !r_release) || (r_filling && !bank_started);
  end

  assign r_drain = drain_valid && !drain_blocked && (bank.capture == C_RESID || bank.capture == C_BRESID) &&
                   !(bank.capture == C_RESID && bank.partial && drain_lane == '0);

  // A group that waited for its exponent can still be landing when the next one is captured. Wider
  // builds keep the next group out of the residual registers until the last lane is in.
  if (WIDE) begin : g_residual_claim
    always_ff @(posedge clk) begin
      if (!rst_n || (start && prog == P_IDLE) || abort) begin
        r_filling <= 1'b0;
        bank_started <= 1'b0;
      end else begin
        if (r_drain)
          r_filling <= 1'b1;
        if (taken_valid && taken_tag[15:14] == D_R && r_last_lane == taken_tag[13:11])
          r_filling <= 1'b0;
        if (capture_line[2].capture != C_NONE)
          bank_started <= 1'b0;
        else if (r_drain)
          bank_started <= 1'b1;
      end
    end
  end else begin : g_no_residual_claim
    assign r_filling = 1'b0;
    assign bank_started = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      bank_left <= '0;
      take_valid <= 1'b0;
      pivot_go <= 1'b0;
      coef_pending <= 1'b0;
    end else begin
      logic [LANES-1:0] left;
      left = bank_left;
      take_valid <= 1'b0;
      pivot_go <= 1'b0;
      if (drain_valid && !drain_blocked) begin
        left[drain_lane] = 1'b0;
        case (bank.capture)
          C_RESID, C_BRESID: begin
            if (bank.capture == C_RESID && bank.partial && drain_lane == '0) begin
              pivot_partial <= bank_i[0][39:0];
            end else begin
              take_valid <= 1'b1;
              take_i <= bank_i[drain_lane];
              take_q <= 41'($signed(bank_q[drain_lane]));
              take_amount <= 6'd34 - 6'(me_e[bank.column[0]]);
              take_inverted <= ~(6'd34 - 6'(me_e[bank.column[0]]));
              take_bump <= 1'b0;
              take_tag <= {D_R, 3'(drain_lane), 1'b0, 5'd0, bank.column};
            end
          end
          C_SCALE, C_BSCALE: begin
            take_valid <= 1'b1;
            take_i <= bank_i[drain_lane];
            take_q <= 41'($signed(bank_q[drain_lane]));
            take_amount <= 6'd32;
            take_inverted <= ~6'd32;
            take_bump <= 1'b1;
            take_tag <= {(bank.capture == C_BSCALE) ? D_SOLUTION : D_FACTOR, 3'(drain_lane), 1'b0,
                         bank.row0 + 5'(drain_lane) - 5'(bank.partial), bank.column};
          end
          default: begin
            pivot_go <= 1'b1;
            pivot_first <= (bank.capture == C_PIVOT0);
            pivot_sum_in <= bank_i[0][39:0];
          end
        endcase
      end else if (coef_pending) begin
        take_valid <= 1'b1;
        take_i <= 41'($signed(coef_value[22:0]));
        take_q <= 41'($signed(coef_value[45:23]));
        take_amount <= out_amount;
        take_inverted <= ~out_amount;
        take_bump <= 1'b0;
        take_tag <= {D_COEF, 3'd0, 1'b0, 5'd0, coef_index};
        coef_pending <= 1'b0;
      end
      if (capture_line[2].capture != C_NONE) begin
        case (capture_line[2].capture)
          C_FINAL, C_PIVOT0, C_BRESID, C_BSCALE: left = LANES'(1);
          default: left = capture_line[2].mask;
        endcase
      end
      bank_left <= left;
      if (taken_valid && taken_tag[15:14] == D_SOLUTION) begin
        coef_pending <= 1'b1;
        coef_value <= taken_value;
        coef_index <= taken_tag[4:0];
      end
    end
  end

  always_ff @(posedge clk)
    out_amount <= 6'd32 - rhs_shift + gram_shift;

  dpd_solver_round #(
    .WIDTH (41),
    .LEFT  (22),
    .TAG   (16)
  ) u_take (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (take_valid),
    .in_i               (take_i),
    .in_q               (take_q),
    .in_amount          (take_amount),
    .in_amount_inverted (take_inverted),
    .in_bump            (take_bump),
    .in_tag             (take_tag),
    .out_valid          (taken_valid),
    .out_value          (taken_value),
    .out_tag            (taken_tag)
  );

  // PIVOT
  // pivot = acc - 1364 j, from the partial and the last term of the previous column, or alone for
  // pivot 0; PIVOT when it falls below max(2^11, (A[j][j] << 11) >> PIVOT_FLOOR).
  logic               pivot_stage;
  logic               pivot_summed;
  logic [39:0]        pivot_sum;
  logic signed [40:0] pivot_value;
  logic signed [40:0] pivot_floor_value;
  logic [4:0]         pivot_index;
  logic [14:0]        pivot_offset;       // 1364 pivot_index
  logic [4:0]         floor_shift;
  logic               rsqrt_start;
  logic [33:0]        rsqrt_input;
  logic               rsqrt_busy;
  logic               rsqrt_done;
  logic [21:0]        rsqrt_mantissa;
  logic [3:0]         rsqrt_exponent;
  logic [4:0]         rsqrt_index;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && prog == P_IDLE)) begin
      pivot_stage <= 1'b0;
      pivot_summed <= 1'b0;
      rsqrt_start <= 1'b0;
      abort <= 1'b0;
      pivot_index <= '0;
      pivot_offset <= '0;
    end else begin
      logic signed [40:0] scaled;
      rsqrt_start <= 1'b0;
      abort <= 1'b0;
      floor_shift <= pivot_floor;
      pivot_summed <= pivot_go;
      if (pivot_go)
        pivot_sum <= pivot_first ? pivot_sum_in : pivot_sum_in + pivot_partial;
      if (pivot_summed) begin
        pivot_value <= 41'($signed(pivot_sum)) - 41'(pivot_offset);
        scaled = (41'($signed({1'b0, pivot_diag})) <<< 11) >>> floor_shift;
        pivot_floor_value <= (scaled > 41'sd2048) ? scaled : 41'sd2048;
        pivot_stage <= 1'b1;
      end else if (pivot_stage) begin
        pivot_stage <= 1'b0;
        rsqrt_input <= (pivot_value > $signed(41'h3ffffffff)) ? 34'h3ffffffff : pivot_value[33:0];
        rsqrt_index <= pivot_index;
        pivot_index <= pivot_index + 5'd1;
        pivot_offset <= pivot_offset + 15'd1364;
        if (pivot_value < pivot_floor_value)
          abort <= 1'b1;
        else
          rsqrt_start <= 1'b1;
      end
    end
  end

  // The floor of pivot j comes from the diagonal that column j - 1 loaded, and there is one register
  // for it. The load of column j can come before pivot j is taken, so that load waits for it.
  assign diag_hold = job_diag && job.capture != C_PIVOT0 && (pivot_index <= job.column);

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

  // (M, E) by column parity: from the unit in the column phase, from the RAM in the back substitution.
  logic me_pending;
  logic [4:0] me_pending_index;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && prog == P_IDLE)) begin
      me_valid[0] <= 1'b0;
      me_valid[1] <= 1'b0;
    end else begin
      if (rsqrt_done) begin
        me_valid[rsqrt_index[0]] <= 1'b1;
        me_index[rsqrt_index[0]] <= rsqrt_index;
        me_m[rsqrt_index[0]] <= rsqrt_mantissa;
        me_e[rsqrt_index[0]] <= rsqrt_exponent;
      end
      if (land[1].valid && land[1].me) begin
        me_valid[land[1].me_set] <= 1'b1;
        me_index[land[1].me_set] <= land[1].me_index;
        me_m[land[1].me_set] <= neq_rdata[21:0];
        me_e[land[1].me_set] <= neq_rdata[25:22];
      end
    end
  end

  // RESULTS
  logic [45:0] held_value;        // even factor entry waiting for its odd neighbour
  logic [8:0]  held_entry;
  logic        held_valid;
  logic [45:0] y_previous;
  logic [45:0] c_previous;
  logic        write_push;
  logic [7:0]  write_push_addr;
  logic [91:0] write_push_data;   // {high, low}
  logic        write_push_y;
  logic        write_push_c;
  logic [4:0]  write_push_index;
  logic [1:0]  taken_destination;
  logic [2:0]  taken_lane;
  logic [4:0]  taken_row;
  logic [4:0]  taken_column;

  assign taken_destination = taken_tag[15:14];
  assign taken_lane = taken_tag[13:11];
  assign taken_row = taken_tag[9:5];
  assign taken_column = taken_tag[4:0];

  always_comb begin
    logic [8:0] entry;
    entry = gram_entry(taken_column, taken_row);
    write_push = 1'b0;
    write_push_addr = entry[8:1];
    write_push_data = '0;
    write_push_y = 1'b0;
    write_push_c = 1'b0;
    write_push_index = taken_column;
    if (taken_valid && taken_destination == D_FACTOR) begin
      if (taken_row == 5'd24) begin
        write_push = 1'b1;
        write_push_y = 1'b1;
        write_push_data = taken_column[0] ? {taken_value, y_previous} : {partner_value, taken_value};
      end else if (entry[0]) begin
        write_push = 1'b1;
        write_push_data = {taken_value, held_value};
      end else if (taken_row == 5'd23) begin
        write_push = 1'b1;
        write_push_data = {46'd0, taken_value};
      end
    end
    if (taken_valid && taken_destination == D_SOLUTION) begin
      write_push = 1'b1;
      write_push_c = 1'b1;
      write_push_addr = 8'(9'(9'd300 + 9'(taken_column)) >> 1);
      write_push_data = taken_column[0] ? {taken_value, partner_value} : {c_previous, taken_value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && prog == P_IDLE) || abort) begin
      r_full <= 1'b0;
      next_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (taken_valid) begin
        case (taken_destination)
          D_R: begin
            r_value[taken_lane] <= taken_value;
          end
          D_FACTOR: begin
            if (taken_row == taken_column + 5'd1 && taken_column != 5'd23) begin
              next_factor <= taken_value;
              next_valid <= 1'b1;
              next_column <= taken_column;
            end
            if (taken_row == 5'd24)
              y_previous <= taken_value;
            else if (!gram_entry(taken_column, taken_row)[0] && taken_row != 5'd23) begin
              held_value <= taken_value;
              held_entry <= gram_entry(taken_column, taken_row);
              held_valid <= 1'b1;
            end
          end
          D_SOLUTION: c_previous <= taken_value;
          default: begin
          end
        endcase
      end
      // The residual registers fill lane by lane; the last row of the group marks them full.
      if (taken_valid && taken_destination == D_R && r_last_lane == taken_lane)
        r_full <= 1'b1;
      if ((cur_last_cycle && cur.kind == K_SCALE) || r_release)
        r_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((bank.capture == C_RESID || bank.capture == C_BRESID) && drain_valid && !drain_blocked &&
        !(bank.capture == C_RESID && bank.partial && drain_lane == '0)) begin
      r_column <= bank.column;
      r_batch <= bank.batch;
      r_back <= (bank.capture == C_BRESID);
      // the highest lane of the group
      for (int l = 0; l < LANES; l++) begin
        if (bank.mask[l] || (bank.capture == C_BRESID && l == 0))
          r_last_lane <= 3'(l);
      end
      if (bank.capture == C_BRESID)
        r_last_lane <= '0;
    end
  end

  // WRITE QUEUE
  // Two words deep; it takes the port when full or when no read wants it. (M, E) words join it
  // as room allows.
  typedef struct packed {
    logic [7:0]  addr;
    logic [91:0] data;
    logic        y;
    logic        c;
    logic        me;
    logic [4:0]  index;
  } write_t;

  write_t     write_queue [2];
  logic [1:0] write_count;
  logic       write_pop;
  logic       me_push;

  assign write_pop = port_write;
  assign me_push = me_pending && !write_push && (write_count != 2'd2 || write_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || (start && prog == P_IDLE) || abort) begin
      write_count <= '0;
      me_pending <= 1'b0;
    end else begin
      logic [1:0] count;
      write_t     item;
      count = write_count;
      if (write_pop) begin
        write_queue[0] <= write_queue[1];
        count = count - 2'd1;
      end
      item = '0;
      if (write_push) begin
        item.addr = write_push_addr;
        item.data = write_push_data;
        item.y = write_push_y;
        item.c = write_push_c;
        item.index = write_push_index;
      end else begin
        item.addr = ME_WORD + 8'(me_pending_index);
        item.data = {66'd0, me_e[me_pending_index[0]], me_m[me_pending_index[0]]};
        item.me = 1'b1;
        item.index = me_pending_index;
      end
      if (write_push || me_push) begin
        write_queue[count[0]] <= item;
        count = count + 2'd1;
      end
      write_count <= count;
      if (me_push)
        me_pending <= 1'b0;
      if (rsqrt_done) begin
        me_pending <= 1'b1;
        me_pending_index <= rsqrt_index;
      end
    end
  end

  // PORT
  assign port_write = (write_count == 2'd2) || (write_count != 2'd0 && !fetch_wants);
  assign port_read = fetch_wants && !port_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neq_ce <= 1'b0;
      neq_we <= 1'b0;
    end else begin
      neq_ce <= port_read || port_write;
      neq_we <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      neq_addr <= write_queue[0].addr;
      neq_wdata <= {18'd0, write_queue[0].data[91:46], 18'd0, write_queue[0].data[45:0]};
    end else if (port_read) begin
      neq_addr <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && prog == P_IDLE)) begin
      written_columns <= '0;
      me_written <= '0;
      c_written_valid <= 1'b0;
    end else if (port_write) begin
      if (write_queue[0].y)
        written_columns <= write_queue[0].index + 5'd1;
      if (write_queue[0].me)
        me_written <= write_queue[0].index + 5'd1;
      if (write_queue[0].c) begin
        c_written_valid <= 1'b1;
        c_written <= write_queue[0].index;
      end
    end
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
      coef_valid <= taken_valid && taken_destination == D_COEF;
      if (taken_valid && taken_destination == D_COEF) begin
        coef_slot <= taken_tag[4:0];
        coef_i <= sat16(taken_value[22:0]);
        coef_q <= sat16(taken_value[45:23]);
      end
    end
  end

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
      if (start && prog == P_IDLE) begin
        if (weak_in) begin
          done <= 1'b1;
          weak_flag <= 1'b1;
        end else begin
          lane_own <= 1'b1;
        end
      end
      if (abort) begin
        pivot_flag <= 1'b1;
        done <= 1'b1;
        lane_own <= 1'b0;
      end
      if (coef_valid && coef_slot == 5'd0) begin
        done <= 1'b1;
        lane_own <= 1'b0;
      end
    end
  end

endmodule
