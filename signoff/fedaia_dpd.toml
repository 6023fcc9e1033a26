include = "signoff/fedaia_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/fedaia_dpd/base/1_synth.v"
odb = "build/flow/results/asap7/fedaia_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/fedaia_dpd/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
# s_axis_tready is held to the west input budget; each scan port has half its chain clock's
# period; in shift the functional ports keep their functional budgets.
[[timing.port]]
name = ["s_axis_tready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4705]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.4705]

[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid"]
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["fb_tdata*", "fb_tvalid"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["rffe_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"
