include = ["signoff/fedaia_dpd.limits.toml", "signoff/fedaia_dpd.block.toml"]
design = "build/drill/src/design.json"
patience = 3

[files]
synth = "build/drill/synth/results/asap7/fedaia_dpd/base/1_synth.v"
odb = "build/eco/drill/6_final.odb"
gds = "build/eco/drill/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/results/asap7/fedaia_dpd/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the drill rewires spare cells of the released routed block in metal, so every cell, fill and tap keeps its place, the pins and outline stay as released, and the clock tree already reaches the spare flops"
