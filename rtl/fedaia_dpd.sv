// Fedaia-DPD top level: actuator, table banks, scheduler, builder, learning path and register access.
module fedaia_dpd #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        rffe_valid,
  input  logic [2:0]  rffe_state,
  input  logic [15:0] rffe_sample,
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [63:0] fb_tdata,
  input  logic        fb_tvalid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic rst_n_core;
  logic rst_n_fb;
  logic rst_n_apb;
  logic core_rst_n_pclk;

  dpd_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n_core)
  );

  dpd_reset_sync u_rst_sync_fb (
    .clk       (fb_clk),
    .rst_in_n  (fb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n_fb)
  );

  dpd_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_n_apb)
  );

  dpd_reset_sync u_rst_core_in_apb (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_pclk)
  );

  // SCAN
  // The chains are stitched after synthesis, and they drive scan_out from then on.
  assign scan_out = '0;

  // ACTUATOR AND TABLE BANKS
  logic         index_valid;
  logic [6:0]   index;
  logic [15:0]  index_number;
  logic [15:0]  addr_count;
  logic [50:0]  gain_i;
  logic [50:0]  gain_q;
  logic         swap_arm;
  logic [15:0]  swap_sample;
  logic         swap_now;
  logic         swap_done;
  logic         tables_valid;
  logic [2:0]   tab_we;
  logic [6:0]   tab_addr;
  logic [191:0] tab_wdata;

  dpd_actuator u_actuator (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .index_valid   (index_valid),
    .index         (index),
    .index_number  (index_number),
    .addr_count    (addr_count),
    .gain_i        (gain_i),
    .gain_q        (gain_q)
  );

  dpd_table_banks u_table_banks (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .scan_en      (scan_en),
    .index_valid  (index_valid),
    .index        (index),
    .index_number (index_number),
    .addr_count   (addr_count),
    .swap_arm     (swap_arm),
    .swap_sample  (swap_sample),
    .swap_now     (swap_now),
    .swap_done    (swap_done),
    .tables_valid (tables_valid),
    .tab_we       (tab_we),
    .tab_addr     (tab_addr),
    .tab_wdata    (tab_wdata),
    .gain_i       (gain_i),
    .gain_q       (gain_q)
  );

  // SCHEDULER AND TABLE BUILDER
  logic        refresh_req;
  logic [2:0]  refresh_state;
  logic        build_start;
  logic [2:0]  build_state;
  logic        build_done;
  logic        build_busy;
  logic [2:0]  current_state;
  logic [2:0]  active_state;
  logic        state_change;
  logic        swap_pending;
  logic        ev_overrun;
  logic        ev_late;
  logic        ev_build_done;
  logic        refresh_swap_done;
  logic        build_coef_req;
  logic [7:0]  build_coef_addr;
  logic        build_coef_gnt;
  logic [31:0] coef_rdata;

  dpd_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .rffe_valid        (rffe_valid),
    .rffe_state        (rffe_state),
    .rffe_sample       (rffe_sample),
    .refresh_req       (refresh_req),
    .refresh_state     (refresh_state),
    .build_start       (build_start),
    .build_state       (build_state),
    .build_done        (build_done),
    .swap_arm          (swap_arm),
    .swap_sample       (swap_sample),
    .swap_now          (swap_now),
    .swap_done         (swap_done),
    .addr_count        (addr_count),
    .current_state     (current_state),
    .active_state      (active_state),
    .state_change      (state_change),
    .swap_pending      (swap_pending),
    .ev_overrun        (ev_overrun),
    .ev_late           (ev_late),
    .ev_build_done     (ev_build_done),
    .refresh_swap_done (refresh_swap_done)
  );

  dpd_table_builder u_table_builder (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .start       (build_start),
    .start_state (build_state),
    .busy        (build_busy),
    .done        (build_done),
    .coef_req    (build_coef_req),
    .coef_addr   (build_coef_addr),
    .coef_gnt    (build_coef_gnt),
    .coef_rdata  (coef_rdata),
    .tab_we      (tab_we),
    .tab_addr    (tab_addr),
    .tab_wdata   (tab_wdata)
  );

  // COEFFICIENT RAM
  logic        blend_req;
  logic [7:0]  blend_addr;
  logic        blend_we;
  logic [31:0] blend_wdata;
  logic        blend_gnt;
  logic        regs_coef_req;
  logic [7:0]  regs_coef_addr;
  logic        regs_coef_we;
  logic [31:0] regs_coef_wdata;
  logic        regs_coef_gnt;
  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_ram_rdata;

  dpd_coef_port u_ram_arbiter (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .build_req   (build_coef_req),
    .build_addr  (build_coef_addr),
    .build_gnt   (build_coef_gnt),
    .blend_req   (blend_req),
    .blend_addr  (blend_addr),
    .blend_we    (blend_we),
    .blend_wdata (blend_wdata),
    .blend_gnt   (blend_gnt),
    .apb_req     (regs_coef_req),
    .apb_addr    (regs_coef_addr),
    .apb_we      (regs_coef_we),
    .apb_wdata   (regs_coef_wdata),
    .apb_gnt     (regs_coef_gnt),
    .rdata       (coef_rdata),
    .ram_ce      (coef_ce),
    .ram_we      (coef_we),
    .ram_addr    (coef_addr),
    .ram_wdata   (coef_wdata),
    .ram_rdata   (coef_ram_rdata)
  );

  dpd_sram_coef u_coef (
    .clk     (clk),
    .rst_n   (rst_n_core),
    .scan_en (scan_en),
    .ce_in   (coef_ce),
    .we_in   (coef_we),
    .addr_in (coef_addr),
    .wd_in   (coef_wdata),
    .rd_out  (coef_ram_rdata)
  );

  // LEARNING PATH
  logic        learn_en;
  logic [2:0]  step;
  logic [3:0]  load_shift;
  logic [15:0] cap_delay;
  logic [9:0]  fb_delay;
  logic [15:0] fb_timeout;
  logic [31:0] diag_thresh;
  logic [4:0]  pivot_floor;
  logic [22:0] load_min;
  logic        ev_done;
  logic        ev_dropped;
  logic        ev_aborted;
  logic        ev_weak;
  logic        ev_pivot;
  logic        ev_fb_timeout;
  logic        ev_capture_start;
  logic        learn_busy;
  logic [4:0]  last_lag;
  logic [4:0]  last_shift;
  logic [2:0]  last_state;
  logic [31:0] gram_cycles;
  logic [31:0] lane_cycles;

  dpd_learning #(.LANES(LANES)) u_learning (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .fb_clk           (fb_clk),
    .fb_rst_n         (rst_n_fb),
    .z_valid          (m_axis_tvalid),
    .z_data           (m_axis_tdata),
    .fb_tvalid        (fb_tvalid),
    .fb_tdata         (fb_tdata),
    .learn_en         (learn_en),
    .cap_delay        (cap_delay),
    .fb_delay         (fb_delay),
    .fb_timeout       (fb_timeout),
    .diag_thresh      (diag_thresh),
    .pivot_floor      (pivot_floor),
    .load_min         (load_min),
    .step             (step),
    .load_shift       (load_shift),
    .tables_valid     (tables_valid),
    .state_change     (state_change),
    .state_change_sample (swap_sample),
    .current_state    (active_state),
    .blend_gnt        (blend_gnt),
    .blend_rdata      (coef_rdata),
    .blend_req        (blend_req),
    .blend_addr       (blend_addr),
    .blend_we         (blend_we),
    .blend_wdata      (blend_wdata),
    .ev_done          (ev_done),
    .ev_dropped       (ev_dropped),
    .ev_aborted       (ev_aborted),
    .ev_weak          (ev_weak),
    .ev_pivot         (ev_pivot),
    .ev_fb_timeout    (ev_fb_timeout),
    .ev_capture_start (ev_capture_start),
    .refresh_req      (refresh_req),
    .refresh_state    (refresh_state),
    .busy             (learn_busy),
    .last_lag         (last_lag),
    .last_shift       (last_shift),
    .last_state       (last_state),
    .gram_cycles      (gram_cycles),
    .lane_cycles      (lane_cycles)
  );

  // REGISTERS AND APB
  logic        bus_req;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_strb;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        irq_core;

  dpd_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_strb          (bus_strb),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .coef_req          (regs_coef_req),
    .coef_addr         (regs_coef_addr),
    .coef_we           (regs_coef_we),
    .coef_wdata        (regs_coef_wdata),
    .coef_gnt          (regs_coef_gnt),
    .coef_rdata        (coef_rdata),
    .learn_en          (learn_en),
    .step              (step),
    .load_shift        (load_shift),
    .cap_delay         (cap_delay),
    .fb_delay          (fb_delay),
    .fb_timeout        (fb_timeout),
    .diag_thresh       (diag_thresh),
    .pivot_floor       (pivot_floor),
    .load_min          (load_min),
    .build_start       (build_start),
    .ev_build_done     (ev_build_done),
    .ev_overrun        (ev_overrun),
    .ev_late           (ev_late),
    .refresh_swap_done (refresh_swap_done),
    .current_state     (current_state),
    .swap_pending      (swap_pending),
    .tables_valid      (tables_valid),
    .ev_done           (ev_done),
    .ev_dropped        (ev_dropped),
    .ev_aborted        (ev_aborted),
    .ev_weak           (ev_weak),
    .ev_pivot          (ev_pivot),
    .ev_fb_timeout     (ev_fb_timeout),
    .ev_capture_start  (ev_capture_start),
    .refresh_req       (refresh_req),
    .learn_busy        (learn_busy),
    .last_lag          (last_lag),
    .last_shift        (last_shift),
    .last_state        (last_state),
    .gram_cycles       (gram_cycles),
    .lane_cycles       (lane_cycles),
    .irq_core          (irq_core)
  );

  dpd_apb u_apb (
    .pclk            (pclk),
    .prst_n          (rst_n_apb),
    .core_rst_n_pclk (core_rst_n_pclk),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq_core        (irq_core),
    .irq             (irq),
    .clk             (clk),
    .rst_n           (rst_n_core),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_strb        (bus_strb),
    .bus_done        (bus_done),
    .bus_rdata       (bus_rdata)
  );

endmodule
