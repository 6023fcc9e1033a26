include = ["signoff/fedaia_dpd.limits.toml", "signoff/fedaia_dpd.block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/fedaia_dpd/base/1_synth.v"
odb = "build/flow/results/asap7/fedaia_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/fedaia_dpd/base/6_final.gds"

# LEARNING IDLE
# The workload's power from the refresh swap that ends its update (70,114 ns into the run at
# the sign-off period) to its end: the learning path idle, the actuator at full rate, and a
# table build before each of the four state swaps. Run with --only power, for the figure
# alone.
[power]
from_ns = 70115
