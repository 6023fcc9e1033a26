{
 "top": "fedaia_dpd",
 "files": [
  "rtl/dpd_actuator.sv",
  "rtl/dpd_apb.sv",
  "rtl/dpd_basis.sv",
  "rtl/dpd_blend.sv",
  "rtl/dpd_booth12.sv",
  "rtl/dpd_booth_encode.sv",
  "rtl/dpd_capture.sv",
  "rtl/dpd_clock_gate.sv",
  "rtl/dpd_cmul.sv",
  "rtl/dpd_coef_port.sv",
  "rtl/dpd_fb_fifo.sv",
  "rtl/dpd_horner_mac.sv",
  "rtl/dpd_index.sv",
  "rtl/dpd_lane.sv",
  "rtl/dpd_lane_pair.sv",
  "rtl/dpd_learning.sv",
  "rtl/dpd_mul_csa.sv",
  "rtl/dpd_prefix_add.sv",
  "rtl/dpd_regs.sv",
  "rtl/dpd_reset_sync.sv",
  "rtl/dpd_revision.sv",
  "rtl/dpd_rsqrt.sv",
  "rtl/dpd_scale12.sv",
  "rtl/dpd_scheduler.sv",
  "rtl/dpd_solver.sv",
  "rtl/dpd_solver_round.sv",
  "rtl/dpd_sram_capture.sv",
  "rtl/dpd_sram_coef.sv",
  "rtl/dpd_sram_table.sv",
  "rtl/dpd_sweep_ctrl.sv",
  "rtl/dpd_sweep_walk.sv",
  "rtl/dpd_sync.sv",
  "rtl/dpd_table_banks.sv",
  "rtl/dpd_table_builder.sv",
  "rtl/fedaia_dpd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "fb_clk",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fb_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fedaia_dpd_tb",
  "files": [
   "tb/fedaia_dpd_tb_pkg.sv",
   "tb/fedaia_dpd_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=actuator",
   "+test=overrun",
   "+test=notice",
   "+test=refresh_notice",
   "+test=abort",
   "+test=guard_zero",
   "+test=guard_tone",
   "+test=reset_core",
   "+test=reset_side",
   "+test=blend_message",
   "+test=bubbles"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fedaia_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "update_cycles_at_four_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Chani-Cahuana, Digital Compensation Techniques for Power Amplifiers, thesis, 2017",
   "Gilabert, Bertran, Montoro and Berenguer, FPGA Implementation of an LMS-based Real-Time Adaptive Predistorter for Power Amplifiers",
   "Hammi, Kwan, Bensmida, Morris and Ghannouchi, A Digital Predistortion System With Extended Correction Bandwidth With Application to LTE-A Nonlinear Power Amplifiers, 2014"
  ]
 }
}
