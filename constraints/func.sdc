# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name fb_clk -period 2034 [get_ports fb_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -setup 61.1 [get_clocks fb_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk fb_clk pclk}]

# MODE
# test_mode and scan_en are static in functional operation: test_mode selects the
# reset synchronizers' outputs and scan_en keeps the scan flops on their D inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# CORE INTERFACES (clk)
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -max 330 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core -max 375 $stream_out
set_output_delay {*}$core -min 0 $stream_out
# s_axis_tready has no budget of its own and is held to the west input budget.
set_output_delay {*}$core -max 330 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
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

# RESETS
# rst_n, fb_rst_n and presetn are asynchronous and reach only the reset synchronizers
# (rst_n also the copy in pclk). Each is bounded by the period of the fastest clock it
# reaches, and has no hold check because the synchronizers release it.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2034 -ignore_clock_latency -from [get_ports fb_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n fb_rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# fb_clk to clk: the Gray write pointer into its dpd_sync, and the FIFO words read
# behind it, which the pointer protects. Bounded to one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks clk]
# clk to fb_clk: the Gray read pointer into its dpd_sync. Bounded to one clk period, the
# source's, so that its bits land within one increment of each other.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fb_clk]
# pclk to clk: the APB request into its dpd_sync, and address, write data, strobes and
# direction, held while the request is high. Bounded to one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk: the acknowledge and the interrupt level into their dpd_sync, and the read
# data, held while the acknowledge is high. Bounded to one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
