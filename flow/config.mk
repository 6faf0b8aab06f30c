# Layout settings of dhe, by stage; lengths in um

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64
THREADS = 8

# Floorplan
# The outline was fixed at RTL freeze. The frozen design's cells, taps and SRAMs take 29,711 um2 when
# routed, which is 53% of a 338.9 x 167.3 um core less the keep-out; with 2.16 um to the die edge on
# every side that gives a 2:1 die of 343.2 x 171.6 um.
DIE_SIZE = 343.2 171.6
CORE_MARGIN = 2.16
CORE_UTILIZATION = 53
KEEPOUT_SIZE = 25
TOKEN_CHANNEL = 15
TOKEN_STAGGER = 30
HISTOGRAM_CHANNEL = 16
MACRO_HALO = 2
TAP_DISTANCE = 25

# Power grid
RAIL_WIDTH = 0.018
M5_STRAP = 0.12 10.8
M6_STRAP = 0.544 5.4
M7_STRAP = 0.544 10.8
M8_STRAP = 2.0 6.0
M9_STRAP = 2.0 15
SRAM_M5 = 0.216 2.7
SRAM_M6 = 0.544 2.7
SRAM_M7 = 0.544 5.4
REGFILE_M5 = 0.408 1.6
REGFILE_M6 = 0.544 2.0
REGFILE_M7 = 0.544 2.7
# The bumps' grid is centred on the die, so that four rows and seven columns fall on it and a mirrored
# instance meets the same pattern: the first bump is 21.6 um in from the west edge and 10.8 um up.
# BUMP_ROWS gives the nets of the even columns' bumps from south to north, and the odd columns take the
# other net. With the corner bumps on one net and alternate columns on the other, both nets reach the
# west and east strips, which hold the register files (run r11).
BUMP_PITCH = 50
BUMP_OFFSET = 21.6 10.8
BUMP_ROWS = VSS VDD VDD VSS
# SRAM powers of the specification for IR drop, in mW, which stand in for the views' placeholder figures
SRAM_IR_MW = fakeram7_256x256 4.0 fakeram_256x64 1.5 fakeregfile_128x64 1.5
# The same as sign-off's IR check counts them: each view's own 2.69 pJ a cycle on each clock pin at 850 MHz
# plus 0.129 mW of leakage, plus the limits' entry (1.584 mW for the 256x256 SRAM, 0.001 mW for the others)
SRAM_SIGNOFF_MW = fakeram7_256x256 4.0 fakeram_256x64 2.417 fakeregfile_128x64 4.703

# Placement
PLACE_DENSITY = 0.62
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Spare cells
# Clusters of eleven spare cells make 1% of the placed logic cells, their centres 3 um clear of the
# SRAMs' halos, the keep-out and the core edge.
SPARE_SHARE = 0.01
SPARE_CLEARANCE = 3

# Scan chains
SCAN_CHAINS = 24
SCAN_BAND = 2.7
SCAN_ENABLE_FANOUT = 32

# Clock trees and repair; times in ps
CTS_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
# Sign-off holds register clock pins to 60 ps at TT, and leaf wires routed on M2 and M3 slow the
# edges that the tree builder estimates on M5, so the leaves are held to 60 ps at SS in small clusters.
CTS_MAX_SINK_SLEW = 60
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 25
SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
SETUP_MARGIN = 20
HOLD_MARGIN = 5
SLEW_MARGIN = 20
CAP_MARGIN = 10

# Routing and fill
# Each threshold voltage has its own fillers, since a row of LVT or SLVT cells needs its implant carried on.
FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ROUTE_ITERATIONS = 64
