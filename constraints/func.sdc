# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name fb_clk -period 2034 [get_ports fb_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -setup 61.1 [get_clocks fb_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk fb_clk pclk}]

# MODE
# test_mode and scan_en are static in functional operation: the reset synchronizers drive
# the resets, and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc

# RESETS
# rst_n, fb_rst_n and presetn reach only the asynchronous pins of the reset synchronizers
# (rst_n also the copy in pclk). Each is bounded by the period of the fastest clock it
# reaches and has no hold check, because the synchronizers release it.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2034 -ignore_clock_latency -from [get_ports fb_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n fb_rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# fb_clk to clk: the Gray write pointer into its dpd_sync, the FIFO words read behind it,
# which the pointer protects, and the feedback reset into the read side's reset
# synchronizer. Bounded to one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks clk]
# clk to fb_clk: the Gray read pointer into its dpd_sync, and the core reset into the write
# side's reset synchronizer. Bounded to one clk period, the source's, so that the pointer's
# bits land within one increment of each other.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fb_clk]
# pclk to clk: the APB request and the pclk view of the core reset into their dpd_sync, and
# address, write data, strobes and direction, held while the request is high. Bounded to one
# clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk: the acknowledge and the interrupt level into their dpd_sync, and the read
# data, held while the acknowledge is high. Bounded to one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
