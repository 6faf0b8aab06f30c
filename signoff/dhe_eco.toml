# Sign-off of dhe revision 2, the ECO on release 1.1's routed layout: the same limits of the
# specification, the patched RTL and bench, the ECO layout, and what it must leave as it was.
include = ["signoff/dhe.limits.toml", "signoff/dhe_eco_frozen.toml"]
name = "dhe-eco"
design = "eco/design.json"

# The frozen layout's build folder and the ECO's; others can be judged with -D.
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/dhe.v"
def = "$eco/layout/final/dhe.def"
gds = "$eco/layout/final/dhe.gds"

# What the ECO must leave as release 1.1 made it: ports, pins and their order, the outline, the place of
# every cell of the start, the clock tree and the supply straps and vias on M8 and M9. The cells that the
# patch removes and the new and spare flops, which join the clock tree at its leaves, are excepted in
# signoff/dhe_eco_frozen.toml, which eco/frozen_except.py writes from the change list.
[frozen]
start = "$flow/final/dhe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the patch removes the old gates of the cones that it replaces, and the new and spare flops join the clk tree at its leaves"

# Goals of the ECO, set from the planned change before its first run. Synthesis of the patched RTL
# gives 256 cells more than revision 1 (90,245 against 89,989), 76 of them flops. The changed cones
# (the ingest's FIFO, block close and pop logic, the register read multiplexer and the TAP's capture
# multiplexer) come in whole and their old gates go, so we allow 1,000 logic cells in and 800 out.
# The spare cells are 1% of the 104,909 placed cells with a tie cell a cluster, about 1,150, and local
# repair may add 200 buffers and resize 300 cells. No start cell may move. Nets rerouted: the new and
# changed nets, about 3,000, with as many neighbours again that the router takes up.
[[goal]]
figure = "cells_added"
max = 2400

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [["M9", 21.6, 60.8], ["M9", 21.6, 110.8], ["M9", 71.6, 10.8], ["M9", 71.6, 160.8],
    ["M9", 121.6, 60.8], ["M9", 121.6, 110.8], ["M9", 171.6, 10.8], ["M9", 171.6, 160.8],
    ["M9", 221.6, 60.8], ["M9", 221.6, 110.8], ["M9", 271.6, 10.8], ["M9", 271.6, 160.8],
    ["M9", 321.6, 60.8], ["M9", 321.6, 110.8]]
sources.VSS = [["M9", 21.6, 10.8], ["M9", 21.6, 160.8], ["M9", 71.6, 60.8], ["M9", 71.6, 110.8],
    ["M9", 121.6, 10.8], ["M9", 121.6, 160.8], ["M9", 171.6, 60.8], ["M9", 171.6, 110.8],
    ["M9", 221.6, 10.8], ["M9", 221.6, 160.8], ["M9", 271.6, 60.8], ["M9", 271.6, 110.8],
    ["M9", 321.6, 10.8], ["M9", 321.6, 160.8]]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs: the kit's views, with models of our own (the kit's register-file model has other pins)

[[macro]]
name = "fakeram7_256x256"
model = ["tb/dhe_fault_pkg.sv", "tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/dhe_fault_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/dhe_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

# Clock-domain crossings. clk, cfg_clk and tck come from unrelated sources, and the three resets are
# asynchronous pins.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1"]
reason = "rst_n is sampled by a two-flop synchronizer on clk, which releases the encoder's synchronous reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_port.u_reset_sync.sync_stage1"]
reason = "cfg_rst_n is sampled by a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 asks for a TAP reset that acts without tck, so trst_n clears the TAP flops directly. Its release may meet a tck edge: in Test-Logic-Reset the next value of every TAP flop is its reset value, except the controller's, whose next state is Test-Logic-Reset or Run-Test/Idle, one state bit apart, so either outcome is a legal state"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.access_request", "u_regs.access_acknowledge"]
reason = "four-phase handshake of the register port, one request and one acknowledge bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST request from the TAP, a level held until the TAP drops it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_bist.running", "u_bist.waiting"]
reason = "BIST state levels read by the TAP; the results are taken only once the synchronized done is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.setup"]
reason = "the sequencer samples the synchronized TEST_SETUP bits only at the rising edge of the synchronized BIST request, and a TEST_SETUP update lies many tck cycles before or after the BIST_RUN update that raises the request (an instruction scan and a data scan apart), so the bits are settled whenever they are taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_address", "u_cfg_port.access_write", "u_cfg_port.access_write_data"]
to = ["u_regs.address", "u_regs.write", "u_regs.write_data"]
reason = "register access held by cfg_clk while the request is high, taken on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data held by clk while the acknowledge is high, taken on cfg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.result_address", "u_bist.result_done", "u_bist.result_fail"]
to = ["u_tap.data_shift"]
reason = "BIST results are held once done rises, and the TAP captures them only while the synchronized done is high"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[29]", "s_axis_tdata[28]", "s_axis_tdata[27]", "s_axis_tdata[26]",
    "s_axis_tdata[25]", "s_axis_tdata[24]", "s_axis_tdata[23]"]
reason = "bits 30:23 of a token are reserved and ignored, as the specification's token format states"

# Scan is stitched after placement

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
