// Walks the lane slots of all learning sweeps in order: alignment lags, Gram diagonal, Gram rest, right-hand side.
module dpd_sweep_walk #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       step,
  output logic [1:0] phase,        // 0 alignment, 1 diagonal, 2 off-diagonal, 3 right-hand side
  output logic       finished,     // past the last slot of the right-hand side
  output logic       active,       // the slot holds an entry (partial last sweeps leave lanes idle)
  output logic       phase_last,   // last slot of the phase
  output logic [5:0] row,          // lag, or basis slot j
  output logic [4:0] column,       // basis slot k of a Gram entry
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

  logic [8:0] slot;
  logic [8:0] slot_count;

  always_comb begin
    case (phase)
      ALIGN:   slot_count = 9'(ALIGN_SLOTS);
      DIAG:    slot_count = 9'(DIAG_SLOTS);
      OFF:     slot_count = 9'(OFF_SLOTS);
      default: slot_count = 9'(RHS_SLOTS);
    endcase
  end

  assign phase_last = (slot == slot_count - 9'd1);

  always_comb begin
    case (phase)
      ALIGN:   active = (slot < 9'd32);
      OFF:     active = (slot < 9'd276);
      default: active = (slot < 9'd24);
    endcase
    active = active & ~finished;
  end

  // SLOT ORDER
  // Off-diagonal entries run row by row, so the entry number steps by one and skips each diagonal.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      phase <= ALIGN;
      finished <= 1'b0;
      slot <= '0;
      row <= '0;
      column <= '0;
      entry <= '0;
    end else if (step && !finished) begin
      if (phase_last) begin
        slot <= '0;
        row <= '0;
        case (phase)
          ALIGN: begin
            phase <= DIAG;
            column <= 5'd0;
            entry <= 9'd0;
          end
          DIAG: begin
            phase <= OFF;
            column <= 5'd1;
            entry <= 9'd1;
          end
          OFF: begin
            phase <= RHS;
            column <= 5'd0;
            entry <= 9'd300;
          end
          default: begin
            finished <= 1'b1;
          end
        endcase
      end else begin
        slot <= slot + 9'd1;
        case (phase)
          ALIGN: begin
            row <= row + 6'd1;
          end
          DIAG: begin
            row <= row + 6'd1;
            column <= column + 5'd1;
            entry <= entry + 9'd24 - 9'(row);
          end
          OFF: begin
            if (column == 5'd23) begin
              row <= row + 6'd1;
              column <= 5'(row) + 5'd2;
              entry <= entry + 9'd2;
            end else begin
              column <= column + 5'd1;
              entry <= entry + 9'd1;
            end
          end
          default: begin
            row <= row + 6'd1;
            entry <= entry + 9'd1;
          end
        endcase
      end
    end
  end

endmodule
