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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"
