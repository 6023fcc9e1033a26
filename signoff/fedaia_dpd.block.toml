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

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_in_apb.retime2"]
reason = "the pclk view of the core reset, a level into a two-flop dpd_sync in clk, which the APB bridge's core side waits to see asserted and released after its own reset"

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
