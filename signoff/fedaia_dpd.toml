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

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_learning.u_fb_fifo.wr_gray", "u_learning.u_fb_fifo.rd_gray"]
reason = "Gray pointers of the feedback FIFO, each into a two-flop dpd_sync of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each into a two-flop dpd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "interrupt level from the core status, registered in clk and synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_learning.u_fb_fifo.memory"]
reason = "FIFO words, written in fb_clk and read in clk only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_strb", "u_apb.hold_write"]
reason = "APB address, data, strobes and direction, held in pclk while the request is high and taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response"]
reason = "read data, held in clk while the acknowledge is high and taken in pclk after the synchronized acknowledge"

# Resets are judged in func only: in shift, test_mode hands the reset ports straight to the flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage1", "u_rst_sync_core.stage2", "u_rst_core_in_apb.stage1", "u_rst_core_in_apb.stage2"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through its synchronizers in clk and pclk"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_rst_sync_fb.stage1", "u_rst_sync_fb.stage2"]
modes = ["func"]
reason = "feedback reset port, released through its synchronizer in fb_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_apb.stage1", "u_rst_sync_apb.stage2"]
modes = ["func"]
reason = "APB reset port, released through its synchronizer in pclk"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_core.retime2", "u_rst_sync_fb.retime2"]
modes = ["func"]
reason = "either domain's reset clears both sides of the feedback FIFO, through a reset synchronizer on the other side"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte-address bits below the word are ignored (interface, Ports)"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the APB protection attributes are ignored: every register is open to every access type (interface, Ports)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"

# OWN CHECKS
# Each project script of scripts/checks.mk, shown failing on a bad input of tests/cases.
[[fault]]
name = "scan_chain_skips_a_flop"
build = "make -f scripts/checks.mk scan-netlist && python3 tests/cases/scan_skip_flop.py build/checks/scan_shift/fedaia_dpd.v"
command = "make -f scripts/checks.mk scan-shift"
says = "scan_shift: FAIL chain"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/3_place.odb"]

[[fault]]
patch = "tests/cases/four_state_capture_gate.patch"
command = "make -f scripts/checks.mk four-state"
says = "four_state: FAIL register u_learning.u_capture"

[[fault]]
name = "slvt_over_share"
build = "openroad -exit -no_splash -threads 2 tests/cases/slvt_swap.tcl"
command = "make -f scripts/checks.mk targets"
says = "targets: FAIL slvt_share"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/6_final.spef",
         "build/flow/results/asap7/fedaia_dpd/base/3_place.odb", "build/flow/results/asap7/fedaia_dpd/base/2_floorplan.odb"]

# The routed database without its extracted parasitics: the clock trees are not measured on
# an estimate, and the check fails.
[[fault]]
name = "routed_without_parasitics"
build = "rm build/flow/results/asap7/fedaia_dpd/base/6_final.spef"
command = "make -f scripts/checks.mk targets"
says = "targets: FAIL clock_trees"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/6_final.spef",
         "build/flow/results/asap7/fedaia_dpd/base/3_place.odb", "build/flow/results/asap7/fedaia_dpd/base/2_floorplan.odb"]

[[fault]]
name = "views_pin_on_wrong_side"
build = "python3 tests/cases/views_bad_side.py build/views/fedaia_dpd.lef"
command = "make check-views-abstract"
says = "check_views: FAIL lef pin clk"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb"]

[[fault]]
name = "views_hold_understated"
build = "python3 tests/cases/views_bad_hold.py build/views/fedaia_dpd_slow.lib"
command = "make check-views-timing"
says = "check_views: FAIL slow hold rise s_axis_tdata[0]"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/views/fedaia_dpd_slow.spef",
         "build/views/fedaia_dpd_fast.spef"]
