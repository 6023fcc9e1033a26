# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# CORE INTERFACES (clk)
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -max 330 $stream_in
set_input_delay {*}$core -min 0 $stream_in
# s_axis_tready has no budget of its own and is held to the west input budget.
set_output_delay {*}$core -max 330 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core -max 375 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set rffe [get_ports {rffe_valid rffe_state[*] rffe_sample[*]}]
set_input_delay {*}$core -max 470 $rffe
set_input_delay {*}$core -min 0 $rffe

# FEEDBACK INTERFACE (fb_clk)
set feedback [at_mean_arrival fb_clk]
set feedback_in [get_ports {fb_tdata[*] fb_tvalid}]
set_input_delay {*}$feedback -max 1000 $feedback_in
set_input_delay {*}$feedback -min 0 $feedback_in

# APB INTERFACE (pclk)
set apb [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# RESET PORTS
# Asynchronous. Each is referred to its own clock only to anchor its bound in the mode file.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$feedback 0 [get_ports fb_rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# SCAN PORTS
# Chains 0 to 13 are in clk, 14 in fb_clk and 15 in pclk, as the flow stitches them.
# Each scan port has half its chain clock's period in the mode.
foreach {clock first last} {clk 0 13 fb_clk 14 14 pclk 15 15} {
  set reference [at_mean_arrival $clock]
  set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set scan_in {}
  set scan_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  set_input_delay {*}$reference -max $budget [get_ports $scan_in]
  set_input_delay {*}$reference -min 0 [get_ports $scan_in]
  set_output_delay {*}$reference -max $budget [get_ports $scan_out]
  set_output_delay {*}$reference -min 0 [get_ports $scan_out]
}
