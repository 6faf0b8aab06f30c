# Sign-off of dhe, the dynamic Huffman block encoder: the specification's limits plus what follows
# the implementation.
include = "signoff/dhe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/dhe.v"
def = "build/flow/final/dhe.def"
gds = "build/flow/final/dhe.gds"

# Supplies enter at the bumps, one feed point at each bump's centre on its M9 strap (flow/power_grid.tcl)
[power]
sources.VDD = [["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 125.0, 25.0], ["M9", 125.0, 75.0],
    ["M9", 125.0, 125.0], ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 325.0, 25.0],
    ["M9", 325.0, 75.0], ["M9", 325.0, 125.0]]
sources.VSS = [["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 175.0, 25.0], ["M9", 175.0, 75.0],
    ["M9", 175.0, 125.0], ["M9", 275.0, 25.0], ["M9", 275.0, 75.0], ["M9", 275.0, 125.0]]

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
