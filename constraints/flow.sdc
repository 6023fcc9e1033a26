source constraints/func.sdc

# SCAN ENABLE
# Left free for placement and repair, so that the shift paths into the scan inputs of the
# flops get their hold repair. The sign-off modes hold it by case analysis. It is referred
# to clk; into fb_clk and pclk the crossing bounds of func.sdc apply.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
