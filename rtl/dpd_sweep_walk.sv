// Walks the lane slots of all learning sweeps in order: alignment lags, right-hand side, Gram diagonal, Gram rest.
module dpd_sweep_walk #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       step,
  output logic [1:0] phase,        // 0 alignment, 1 diagonal, 2 off-diagonal, 3 right-hand side
  output logic       active,       // the slot holds an entry (partial last sweeps leave lanes idle)
  output logic       phase_last,   // last slot of the phase
  output logic [4:0] lag,          // alignment lag of the slot
  output logic [4:0] row,          // basis slot j of a Gram or right-hand-side entry
  output logic [4:0] column,       // basis slot k > j of an off-diagonal entry (j on the diagonal)
  output logic [8:0] entry         // normal-equation entry number
);

  localparam int ALIGN_SLOTS = ((32 + LANES - 1) / LANES) * LANES;
  localparam int DIAG_SLOTS  = ((24 + LANES - 1) / LANES) * LANES;
  localparam int OFF_SLOTS   = ((276 + LANES - 1) / LANES) * LANES;
  localparam int RHS_SLOTS   = ((24 + LANES - 1) / LANES) * LANES;

  localparam logic [1:0] ALIGN = 2'd0;
  localparam logic [1:0] DIAG  = 2'd1;
  localparam logic [1:0] OFF   = 2'd2;
  localparam logic [1:0] RHS   = 2'd3;

  // ORDER
  // Entries are grouped by the basis kinds q = j mod 8 they use, so that any LANES consecutive entries
  // need at most three kinds. Diagonal and right-hand side: q-major, tap m minor. Off-diagonal: kind
  // pairs (qa, qb) in columns qb = 0..7, each column (qb-1, qb), (0, qb) .. (qb-2, qb), (qb, qb), so
  // neighbouring pairs share a kind; inside a pair all tap combinations (ma, mb).
  logic [8:0] slot;
  logic [8:0] slot_count;
  logic [2:0] kind;          // q of the diagonal or right-hand side, qb of the off-diagonal column
  logic [2:0] place;         // position of the pair in its column
  logic [1:0] tap_a;
  logic [1:0] tap_b;
  logic [2:0] kind_a;
  logic [4:0] slot_a;
  logic [4:0] slot_b;
  logic       same_kind;
  logic       pair_last;

  always_comb begin
    case (phase)
      ALIGN:   slot_count = 9'(ALIGN_SLOTS);
      DIAG:    slot_count = 9'(DIAG_SLOTS);
      OFF:     slot_count = 9'(OFF_SLOTS);
      default: slot_count = 9'(RHS_SLOTS);
    endcase
    case (phase)
      ALIGN:   active = (slot < 9'd32);
      OFF:     active = (slot < 9'd276);
      default: active = (slot < 9'd24);
    endcase
  end

  assign phase_last = (slot == slot_count - 9'd1);

  always_comb begin
    if (place == 3'd0 && kind != 3'd0)
      kind_a = kind - 3'd1;
    else if (place == kind)
      kind_a = kind;
    else
      kind_a = place - 3'd1;
    same_kind = (kind_a == kind);
    slot_a = {tap_a, kind_a};
    slot_b = {tap_b, kind};
    pair_last = same_kind ? (tap_a == 2'd1) : (tap_a == 2'd2 && tap_b == 2'd2);
  end

  // Entry of (j, k), j <= k: 24j - j(j-1)/2 + (k - j)
  function automatic logic [8:0] entry_of(input logic [4:0] j, input logic [4:0] k);
    logic [9:0] first;
    first = (10'(j) * (10'd49 - 10'(j))) >> 1;
    return 9'(first) + 9'(k) - 9'(j);
  endfunction

  always_comb begin
    lag = slot[4:0];
    row = '0;
    column = '0;
    case (phase)
      OFF: begin
        row = (slot_a < slot_b) ? slot_a : slot_b;
        column = (slot_a < slot_b) ? slot_b : slot_a;
      end
      ALIGN: ;
      default: begin
        row = {tap_a, kind};
        column = {tap_a, kind};
      end
    endcase
    entry = (phase == RHS) ? 9'd300 + 9'(row) : entry_of(row, column);
  end

  // STEPPING
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      phase <= ALIGN;
      slot <= '0;
      kind <= '0;
      place <= '0;
      tap_a <= '0;
      tap_b <= '0;
    end else if (step) begin
      if (phase_last) begin
        slot <= '0;
        kind <= '0;
        place <= '0;
        tap_a <= '0;
        tap_b <= (phase == DIAG) ? 2'd1 : 2'd0;
        case (phase)
          ALIGN:   phase <= RHS;
          RHS:     phase <= DIAG;
          default: phase <= OFF;
        endcase
      end else begin
        slot <= slot + 9'd1;
        if (phase == OFF) begin
          if (pair_last) begin
            if (place == kind) begin
              kind <= kind + 3'd1;
              place <= '0;
            end else begin
              place <= place + 3'd1;
            end
            tap_a <= '0;
            tap_b <= (place != kind && place + 3'd1 == kind) ? 2'd1 : 2'd0;
          end else if (same_kind) begin
            if (tap_b == 2'd2) begin
              tap_a <= tap_a + 2'd1;
              tap_b <= tap_a + 2'd2;
            end else begin
              tap_b <= tap_b + 2'd1;
            end
          end else begin
            if (tap_b == 2'd2) begin
              tap_a <= tap_a + 2'd1;
              tap_b <= '0;
            end else begin
              tap_b <= tap_b + 2'd1;
            end
          end
        end else begin
          if (tap_a == 2'd2) begin
            tap_a <= '0;
            kind <= kind + 3'd1;
          end else begin
            tap_a <= tap_a + 2'd1;
          end
        end
      end
    end
  end

endmodule
