kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                       # the targets are stated at SS, 0.63 V, 100 C
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 2.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "fb_clk"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.010, 0.0611]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["fb_tdata*", "fb_tvalid"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["rffe_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_msps"
min = 983.04

[[goal]]
figure = "bench_latency_max_cycles"
max = 12

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_build_cycles"
max = 1200

[[goal]]
figure = "gram_cycles_at_four_lanes"
value = "bench_gram_cycles * bench_lanes / 4"
max = 38400

[[goal]]
figure = "update_cycles_at_four_lanes"
value = "bench_update_cycles + bench_lane_cycles * (bench_lanes / 4 - 1)"
max = 49999

# Outline fixed at RTL freeze: a 280.80 x 140.40 um die, 52% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 39425
