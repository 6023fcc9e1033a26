// Learning path: capture, alignment and normal-equation sweeps on the lanes, solve, blend and refresh.
module dpd_learning #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  // actuator output and feedback stream
  input  logic        z_valid,
  input  logic [31:0] z_data,
  input  logic        fb_tvalid,
  input  logic [63:0] fb_tdata,
  // configuration
  input  logic        learn_en,
  input  logic [15:0] cap_delay,
  input  logic [9:0]  fb_delay,
  input  logic [15:0] fb_timeout,
  input  logic [31:0] diag_thresh,
  input  logic [4:0]  pivot_floor,
  input  logic [22:0] load_min,
  input  logic [2:0]  step,
  input  logic [3:0]  load_shift,
  // scheduler and actuator
  input  logic        tables_valid,
  input  logic        state_change,
  input  logic [15:0] state_change_sample,
  input  logic [2:0]  current_state,
  // coefficient RAM port
  input  logic        blend_gnt,
  input  logic [31:0] blend_rdata,
  output logic        blend_req,
  output logic [7:0]  blend_addr,
  output logic        blend_we,
  output logic [31:0] blend_wdata,
  // events and status
  output logic        ev_done,
  output logic        ev_dropped,
  output logic        ev_aborted,
  output logic        ev_weak,
  output logic        ev_pivot,
  output logic        ev_fb_timeout,
  output logic        ev_capture_start,
  output logic        refresh_req,
  output logic [2:0]  refresh_state,
  output logic        busy,
  output logic [4:0]  last_lag,
  output logic [4:0]  last_shift,
  output logic [2:0]  last_state,
  output logic [31:0] gram_cycles,
  output logic [31:0] lane_cycles
);

  // FEEDBACK FIFO
  logic         fifo_pair;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_rst_n;

  dpd_fb_fifo u_fb_fifo (
    .fb_clk    (fb_clk),
    .fb_rst_n  (fb_rst_n),
    .fb_tvalid (fb_tvalid),
    .fb_tdata  (fb_tdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_pair   (fifo_pair),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_rst_n  (fifo_rst_n)
  );

  // CAPTURE
  logic         update_end;
  logic         sweep_done;
  logic         cap_ref_we;
  logic [7:0]   cap_ref_addr;
  logic [127:0] cap_ref_wdata;
  logic         cap_fb_we;
  logic [7:0]   cap_fb_addr;
  logic [127:0] cap_fb_wdata;
  logic         windows_held;
  logic [2:0]   capture_state;
  logic [32:0]  energy;
  logic         abort;
  logic         capture_busy;

  dpd_capture u_capture (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .z_valid             (z_valid),
    .z_data              (z_data),
    .fifo_pair           (fifo_pair),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_rst_n          (fifo_rst_n),
    .learn_en            (learn_en),
    .cap_delay           (cap_delay),
    .fb_delay            (fb_delay),
    .fb_timeout          (fb_timeout),
    .tables_valid        (tables_valid),
    .state_change        (state_change),
    .state_change_sample (state_change_sample),
    .current_state       (current_state),
    .update_end          (update_end),
    .release_windows     (sweep_done),
    .ref_we              (cap_ref_we),
    .ref_addr            (cap_ref_addr),
    .ref_wdata           (cap_ref_wdata),
    .fb_we               (cap_fb_we),
    .fb_addr             (cap_fb_addr),
    .fb_wdata            (cap_fb_wdata),
    .held                (windows_held),
    .capture_state       (capture_state),
    .energy              (energy),
    .abort               (abort),
    .busy                (capture_busy),
    .ev_capture_start    (ev_capture_start),
    .ev_dropped          (ev_dropped),
    .ev_aborted          (ev_aborted),
    .ev_fb_timeout       (ev_fb_timeout)
  );

  // UPDATE SEQUENCE
  // The sweeps start once the windows are held and the previous update has left the lanes and the
  // normal-equation RAM; past the last sweep the update belongs to the solver and the blend.
  typedef enum logic [1:0] {
    B_IDLE,
    B_SOLVE,
    B_BLEND
  } back_t;

  back_t       back;
  logic        sweep_busy;
  logic        sweep_start;
  logic        solver_start;
  logic        solver_done;
  logic        solver_weak;
  logic        solver_pivot;
  logic        weak_seen;
  logic        pivot_seen;
  logic        blend_start;
  logic        blend_done;
  logic        blend_busy;
  logic [2:0]  update_state;

  assign sweep_start = windows_held && (back == B_IDLE) && !sweep_busy && !sweep_done && !abort;
  assign update_end = ev_done | ev_weak | ev_pivot;
  assign busy = capture_busy | sweep_busy | (back != B_IDLE) | blend_busy;
  assign refresh_state = update_state;
  assign last_state = update_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back <= B_IDLE;
      solver_start <= 1'b0;
      blend_start <= 1'b0;
      weak_seen <= 1'b0;
      pivot_seen <= 1'b0;
      update_state <= '0;
      ev_done <= 1'b0;
      ev_weak <= 1'b0;
      ev_pivot <= 1'b0;
      refresh_req <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      blend_start <= 1'b0;
      ev_done <= 1'b0;
      ev_weak <= 1'b0;
      ev_pivot <= 1'b0;
      refresh_req <= 1'b0;
      case (back)
        B_IDLE: begin
          weak_seen <= 1'b0;
          pivot_seen <= 1'b0;
          if (sweep_done) begin
            back <= B_SOLVE;
            solver_start <= 1'b1;
            update_state <= capture_state;
          end
        end
        B_SOLVE: begin
          if (solver_weak)
            weak_seen <= 1'b1;
          if (solver_pivot)
            pivot_seen <= 1'b1;
          if (solver_done) begin
            if (weak_seen || solver_weak) begin
              back <= B_IDLE;
              ev_weak <= 1'b1;
            end else if (pivot_seen || solver_pivot) begin
              back <= B_IDLE;
              ev_pivot <= 1'b1;
            end else begin
              back <= B_BLEND;
              blend_start <= 1'b1;
            end
          end
        end
        default: begin
          if (blend_done) begin
            back <= B_IDLE;
            ev_done <= 1'b1;
            refresh_req <= 1'b1;
          end
        end
      endcase
    end
  end

  // CLOCK GATES
  logic lanes_on;
  logic basis_on;
  logic lanes_clk;
  logic basis_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_on <= 1'b0;
      basis_on <= 1'b0;
    end else begin
      lanes_on <= sweep_start | sweep_busy | (back == B_SOLVE) | (back == B_IDLE && sweep_done);
      basis_on <= sweep_start | sweep_busy;
    end
  end

  dpd_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_on | ~rst_n),
    .test_enable (scan_en),
    .gclk        (lanes_clk)
  );

  dpd_clock_gate u_basis_gate (
    .clk         (clk),
    .enable      (basis_on | ~rst_n),
    .test_enable (scan_en),
    .gclk        (basis_clk)
  );

  // SWEEPS
  // A fourth former is needed once a sweep can hold three kinds, that is above three lanes.
  localparam int FORMERS = (LANES > 3) ? 4 : 3;

  logic                 sweep_ref_ce;
  logic [7:0]           sweep_ref_addr;
  logic [1:0]           ref_slot;
  logic                 sweep_fb_ce;
  logic [7:0]           sweep_fb_addr;
  logic [1:0]           fb_slot;
  logic [FORMERS*3-1:0] former_kind;
  logic                 former_down;
  logic                 former_keep;
  logic [LANES*11-1:0]  lane_select;
  logic [LANES-1:0]     sweep_op_valid;
  logic [LANES-1:0]     sweep_op_clear;
  logic [LANES*40-1:0]  lane_acc_i;
  logic [LANES*40-1:0]  lane_acc_q;
  logic                 sweep_neq_ce;
  logic                 sweep_neq_we;
  logic [7:0]           sweep_neq_addr;
  logic [127:0]         sweep_neq_wdata;
  logic [127:0]         neq_rdata;
  logic                 norm_weak;
  logic [5:0]           gram_shift;
  logic [5:0]           rhs_shift;

  dpd_sweep_ctrl #(
    .LANES   (LANES),
    .FORMERS (FORMERS)
  ) u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (sweep_start),
    .abort       (abort),
    .energy      (energy),
    .diag_thresh (diag_thresh),
    .load_min    (load_min),
    .load_shift  (load_shift),
    .ref_ce      (sweep_ref_ce),
    .ref_addr    (sweep_ref_addr),
    .ref_slot    (ref_slot),
    .fb_ce       (sweep_fb_ce),
    .fb_addr     (sweep_fb_addr),
    .fb_slot     (fb_slot),
    .former_kind (former_kind),
    .former_down (former_down),
    .former_keep (former_keep),
    .lane_select (lane_select),
    .op_valid    (sweep_op_valid),
    .op_clear    (sweep_op_clear),
    .lane_acc_i  (lane_acc_i),
    .lane_acc_q  (lane_acc_q),
    .neq_ce      (sweep_neq_ce),
    .neq_we      (sweep_neq_we),
    .neq_addr    (sweep_neq_addr),
    .neq_wdata   (sweep_neq_wdata),
    .neq_rdata   (neq_rdata),
    .busy        (sweep_busy),
    .done        (sweep_done),
    .last_lag    (last_lag),
    .last_shift  (last_shift),
    .norm_weak   (norm_weak),
    .gram_shift  (gram_shift),
    .rhs_shift   (rhs_shift),
    .gram_cycles (gram_cycles),
    .lane_cycles (lane_cycles)
  );

  // CAPTURE RAMS
  // A capture and a sweep never overlap; the capture write still wins the port.
  logic [127:0] ref_rdata;
  logic [127:0] fb_rdata;

  dpd_sram_capture u_cap_ref (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (cap_ref_we | sweep_ref_ce),
    .we_in   (cap_ref_we),
    .addr_in (cap_ref_we ? cap_ref_addr : sweep_ref_addr),
    .wd_in   (cap_ref_wdata),
    .rd_out  (ref_rdata)
  );

  dpd_sram_capture u_cap_fb (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (cap_fb_we | sweep_fb_ce),
    .we_in   (cap_fb_we),
    .addr_in (cap_fb_we ? cap_fb_addr : sweep_fb_addr),
    .wd_in   (cap_fb_wdata),
    .rd_out  (fb_rdata)
  );

  // BASIS
  logic [LANES*12-1:0] basis_a_i;
  logic [LANES*12-1:0] basis_a_q;
  logic [LANES*12-1:0] basis_b_i;
  logic [LANES*12-1:0] basis_b_q;

  dpd_basis #(
    .LANES   (LANES),
    .FORMERS (FORMERS)
  ) u_basis (
    .clk         (basis_clk),
    .fb_rdata    (fb_rdata),
    .fb_slot     (fb_slot),
    .ref_rdata   (ref_rdata),
    .ref_slot    (ref_slot),
    .former_kind (former_kind),
    .former_down (former_down),
    .former_keep (former_keep),
    .lane_select (lane_select),
    .a_i         (basis_a_i),
    .a_q         (basis_a_q),
    .b_i         (basis_b_i),
    .b_q         (basis_b_q)
  );

  // SOLVER AND BLEND
  logic                 solver_neq_ce;
  logic                 solver_neq_we;
  logic [7:0]           solver_neq_addr;
  logic [127:0]         solver_neq_wdata;
  logic [LANES-1:0]     solver_op_valid;
  logic [LANES-1:0]     solver_op_clear;
  logic [LANES-1:0]     solver_op_conj;
  logic [LANES-1:0]     solver_op_shift11;
  logic [LANES-1:0]     solver_op_negate;
  logic [LANES*12-1:0]  solver_a_i;
  logic [LANES*12-1:0]  solver_a_q;
  logic [LANES*12-1:0]  solver_b_i;
  logic [LANES*12-1:0]  solver_b_q;
  logic                 lane_own;
  logic                 coef_valid;
  logic [4:0]           coef_slot;
  logic [15:0]          coef_i;
  logic [15:0]          coef_q;

  dpd_solver #(.LANES(LANES)) u_solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (solver_start),
    .weak_in         (norm_weak),
    .gram_shift      (gram_shift),
    .rhs_shift       (rhs_shift),
    .pivot_floor     (pivot_floor),
    .neq_rdata       (neq_rdata),
    .lane_acc_i      (lane_acc_i),
    .lane_acc_q      (lane_acc_q),
    .neq_ce          (solver_neq_ce),
    .neq_we          (solver_neq_we),
    .neq_addr        (solver_neq_addr),
    .neq_wdata       (solver_neq_wdata),
    .lane_op_valid   (solver_op_valid),
    .lane_op_clear   (solver_op_clear),
    .lane_op_conj    (solver_op_conj),
    .lane_op_shift11 (solver_op_shift11),
    .lane_op_negate  (solver_op_negate),
    .lane_a_i        (solver_a_i),
    .lane_a_q        (solver_a_q),
    .lane_b_i        (solver_b_i),
    .lane_b_q        (solver_b_q),
    .lane_own        (lane_own),
    .coef_valid      (coef_valid),
    .coef_slot       (coef_slot),
    .coef_i          (coef_i),
    .coef_q          (coef_q),
    .done            (solver_done),
    .weak_flag       (solver_weak),
    .pivot_flag      (solver_pivot)
  );

  dpd_blend u_blend (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .state       (update_state),
    .coef_valid  (coef_valid),
    .coef_slot   (coef_slot),
    .coef_i      (coef_i),
    .coef_q      (coef_q),
    .start       (blend_start),
    .blend_req   (blend_req),
    .blend_gnt   (blend_gnt),
    .blend_addr  (blend_addr),
    .blend_we    (blend_we),
    .blend_wdata (blend_wdata),
    .blend_rdata (blend_rdata),
    .busy        (blend_busy),
    .done        (blend_done)
  );

  // NORMAL-EQUATION RAM
  logic solver_owns_neq;

  assign solver_owns_neq = (back == B_SOLVE);

  dpd_sram_capture u_neq (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce_in   (solver_owns_neq ? solver_neq_ce : sweep_neq_ce),
    .we_in   (solver_owns_neq ? solver_neq_we : sweep_neq_we),
    .addr_in (solver_owns_neq ? solver_neq_addr : sweep_neq_addr),
    .wd_in   (solver_owns_neq ? solver_neq_wdata : sweep_neq_wdata),
    .rd_out  (neq_rdata)
  );

  // LANES
  // The solver drives the lanes while it owns them, the sweeps otherwise.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    dpd_lane u_lane (
      .clk        (lanes_clk),
      .rst_n      (rst_n),
      .op_valid   (lane_own ? solver_op_valid[l] : sweep_op_valid[l]),
      .op_clear   (lane_own ? solver_op_clear[l] : sweep_op_clear[l]),
      .op_conj    (lane_own ? solver_op_conj[l] : 1'b1),
      .op_shift11 (lane_own ? solver_op_shift11[l] : 1'b0),
      .op_negate  (lane_own ? solver_op_negate[l] : 1'b0),
      .a_i        (lane_own ? solver_a_i[12*l +: 12] : basis_a_i[12*l +: 12]),
      .a_q        (lane_own ? solver_a_q[12*l +: 12] : basis_a_q[12*l +: 12]),
      .b_i        (lane_own ? solver_b_i[12*l +: 12] : basis_b_i[12*l +: 12]),
      .b_q        (lane_own ? solver_b_q[12*l +: 12] : basis_b_q[12*l +: 12]),
      .acc_i      (lane_acc_i[40*l +: 40]),
      .acc_q      (lane_acc_q[40*l +: 40])
    );
  end

endmodule
