# CLOCKS
# In shift every clock runs at 100 MHz from its own port. The chains never cross domains.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fb_clk -period 10000 [get_ports fb_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk fb_clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk fb_clk pclk}]

# MODE
# Shift: test_mode hands the reset ports straight to the flops, and scan_en selects the
# scan inputs of the flops and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc

# RESETS
# The tester holds rst_n, fb_rst_n and presetn still during shift. Through the bypass they
# reach every flop of their domain, and are bounded to one shift period, with no hold
# check, like any other asynchronous input.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n fb_rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n fb_rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# The functional crossings keep their bounds, widened to one shift period, because the
# clocks are not aligned in shift either.
# fb_clk to clk: Gray write pointer, the FIFO words behind it and the feedback reset
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks clk]
# clk to fb_clk: Gray read pointer and the core reset into the FIFO's write side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fb_clk]
# pclk to clk: APB request and the fields held with it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk: acknowledge, interrupt level and the read data held with the acknowledge
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
