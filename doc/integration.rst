=================
Integration notes
=================

The accelerator places ``dhe`` sixteen times, each instance after the LZ77 match stage of one
Deflate engine. This page collects what the accelerator's integration must do for the block to work
as specified. Ports and registers are in *Ports, registers and test*, and every figure below comes
from release 1.3's layout, which the release run r16 built from a clean checkout with the hand-off
views, unless another run is named. It keeps the outline, pins, power grid and bumps of the
earlier releases.

Outline and placement
=====================

The die is 343.2 x 171.6 um (58,893 um2), fixed at RTL freeze. The token stream enters on the west
edge and the coded stream leaves on the east edge, so the match stage abuts the west side. The
register port, TAP, scan, clock and reset pins are on the south edge.

=================  ========  ================================================================
Ports              Edge      Layer
=================  ========  ================================================================
``s_axis_*``       west      M4
``m_axis_*``       east      M4
every other port   south     M5
VDD, VSS           top       M9 straps, 2.0 um wide, in pairs every 6.67 um
=================  ========  ================================================================

The instance may be placed in R0 or MX. MX keeps the token and output edges and the keep-out where
they are and moves the south pins to the north edge. MY and R180 swap the token and output edges,
so they serve only where the engine around the block is mirrored too. The pins lie on the kit's
track grid in R0, and a mirrored instance must be placed so that they stay on it.

Signals use M1 to M7. Only M8 and M9 cross the block above them, and they carry its supply straps.
The 25 x 25 um keep-out at (101.9, 73.2) to (126.9, 98.2) um, centred on the horizontal midline a
third of the way in from the west edge, is left for the process and thermal monitor, which sits at
the same spot in every engine. Nothing of the block lies there below M8. The technology LEF has no
overlap layer, so the abstract cannot cut the keep-out from the outline, and the accelerator must
allow the monitor to overlap the block there.

Supply and IR drop
==================

The block's grid is fed from bumps on a 50 um pitch. The first bump lies 21.6 um in from the west
edge and 10.8 um up from the south edge, so four rows and seven columns fall on the block. Each bump
has a net of its own, 14 VDD and 14 VSS:

=============  ======  ======  ======  ======  ======  ======  ======
Row (y, um)    21.6    71.6    121.6   171.6   221.6   271.6   321.6
=============  ======  ======  ======  ======  ======  ======  ======
160.8          VSS     VDD     VSS     VDD     VSS     VDD     VSS
110.8          VDD     VSS     VDD     VSS     VDD     VSS     VDD
60.8           VDD     VSS     VDD     VSS     VDD     VSS     VDD
10.8           VSS     VDD     VSS     VDD     VSS     VDD     VSS
=============  ======  ======  ======  ======  ======  ======  ======

The columns are at x (um) from the west edge. The pattern is the same under MX, MY and R180, so
every instance in every orientation needs the same nets at the same bumps, and the accelerator's bump
map must repeat it at each of the sixteen instances: along each column, the south and north rows take
one net and the two middle rows the other, and neighbouring columns are opposite. Each bump lands on
an M9 strap segment of its own net centred under it, which is a pin of the abstract. A bump given the
other net would short the two supplies at that segment. M8 carries 2.0 um straps in pairs every 6 um.

The specification allows 3% of static drop per rail at 1.25 times the heavier of the two loads, and
the drops of the block and the accelerator add. At the specification's SRAM powers the block's own
drop, from its bumps to its cells, is at most 1.55% (VSS, BIST on all SRAMs) at the load itself,
1.94% at 1.25 times it, which leaves 1.06% of the supply for the accelerator's part from the supply
to the bumps. Sign-off counts the 256x64 SRAMs and the register files at their views' 2.4 and 4.7 mW,
above the specification's 1.5 mW, and at that load reads 1.84% (VDD, workload), 2.30% at 1.25
times, which leaves 0.70%. The project's own solve at that load reads 1.92%. All these figures come
from run r16, rest on the typical-only SRAM views and are estimates.
The IR report of the hand-off views gives the three solves, each net's worst instances and drop maps.

Clocks
======

========  =========================  =========================  =========================
Clock     Functional and BIST        Scan shift                 Scan capture
========  =========================  =========================  =========================
clk       850 MHz                    100 MHz, tester clock      one pulse, tester clock
cfg_clk   100 MHz                    100 MHz, tester clock      one pulse, tester clock
tck       50 MHz                     100 MHz, tester clock      one pulse, tester clock
========  =========================  =========================  =========================

In the functional and BIST modes the three clocks are asynchronous to each other, and every crossing
inside is synchronized. In scan shift one tester clock drives all three pins, with ``test_mode`` and
``scan_en`` high, and the three trees are timed together. A capture pattern, with ``scan_en`` low,
must pulse exactly one of the three pins. The accelerator feeds them by separate trees, and a
crossing captured by one pulse on two clocks would depend on their skew, which no timing view of the
block can show.

Resets
======

``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time, each for at least two cycles
of its clock, and are synchronized inside. ``trst_n`` acts at once, with or without ``tck``.

===========  ==========================================================================
Reset        Alone, it
===========  ==========================================================================
rst_n        returns the encoder, registers and BIST sequencer to idle and drops the tokens
             and output bits held in the block; ``s_axis_tready`` and ``m_axis_tvalid``
             stay low until the histograms are cleared, 144 cycles after the
             synchronizer releases
cfg_rst_n    drops a register request that was not yet acknowledged, which must be
             repeated
trst_n       takes the TAP to Test-Logic-Reset and drops the BIST request, so a running
             BIST stops and traffic resumes
===========  ==========================================================================

``trst_n`` must be low at power-up, or the TAP must be taken to Test-Logic-Reset with five ``tck``
cycles with ``tms`` high, before a BIST result can be trusted. *Ports, registers and test* gives the
full behaviour of each reset.

Block limit
===========

Revision 2 adds BLOCK_LIMIT (register 0x0A), which sets the number of tokens at which a block closes,
from 1 to 4,096. A block's output can start only after its last token, so at the reset value of
4,096 a stream's first output waits for at least 4,096 tokens. Software that needs a stream's output
early can set a lower limit for that instance, at some cost in compression and in token rate. The
limit is set per instance, and a write takes effect for the blocks whose first token is taken after
``cfg_ack`` of the write rises (*Ports, registers and test*). Blocks of at least 2,048 tokens keep
the full rate. Below that the short-block bound of the specification applies, which guarantees,
with the output never stalled:

=============  ==============  =============================
BLOCK_LIMIT    Tokens a cycle  Tokens a second at 850 MHz
=============  ==============  =============================
2,048 or more  1.0             850 million
1,024          0.5             425 million
512            0.25            212 million
=============  ==============  =============================

The rate in the table is the bound's long-run figure for a stream of blocks that all close on the
limit. The block itself may take tokens faster, and a stream's last block is shorter. Revision 1
(release 1.1) has no such register: a read of 0x0A returns 0 there, and ID reads
``32'h44484501``.

Port budgets
============

The block's constraints count every budget from the mean clock arrival at its registers. The
accelerator must meet the other part of each period.

=============================================  ==========================  ====================================
Ports                                          Block takes                 Accelerator must
=============================================  ==========================  ====================================
``s_axis_tdata``, ``s_axis_tvalid``,           706 ps after the clock      deliver within 470 ps of the clock
``s_axis_tlast``, ``m_axis_tready``            (1,176 ps less 470 ps)      edge at the block's registers
``s_axis_tready``, ``m_axis_*`` outputs        646 ps (1,176 less 530)     capture within 530 ps
``cfg_req``, ``cfg_we``, ``cfg_addr``,         5 ns                        deliver within 5 ns of ``cfg_clk``
``cfg_wdata`` / ``cfg_rdata``, ``cfg_ack``
``tms``, ``tdi`` / ``tdo``, ``tdo_en``         half the ``tck`` period     the other half; ``tdo`` leaves on
                                                                           the falling edge
``scan_in``, ``scan_en``, ``test_mode`` /      half the period             the other half
``scan_out``
=============================================  ==========================  ====================================

Hold is checked against a zero budget at every port, with 5 ps of margin inside the block for the
accelerator's flat timing, which reads a few picoseconds worse than the block alone.

TAP chain
=========

The sixteen instances are chained ``tdo`` to ``tdi`` on a shared ``tck``, ``tms`` and ``trst_n``.
The procedures in the hand-off views take instance 0 as the one on the accelerator's ``tdi`` and
instance 15 as the one that drives its ``tdo``. A scan therefore shifts out the bits of instance 15
first, and chain position p, counted from ``tdo``, belongs to instance 15 - p. ``tdo`` changes on the
falling edge of ``tck``, so the next instance samples it half a period later.

Every instance of revision 2 (release 1.2 on) reads the same IDCODE, ``32'h2DE50001``, with version 2
in bits 31:28, until the integration sets the manufacturer field (bits 11:1). Release 1.1
(revision 1) reads ``32'h1DE50001``. The ID register reads ``32'h44484502`` in revision 2 and
``32'h44484501`` in revision 1, so that software tells the revisions apart too.
Capture-IR loads ``0001`` in each instance, so an instruction scan of the chain
reads ``64'h1111111111111111``.

===========  ========  ===========
Register     Instance  Chain of 16
===========  ========  ===========
IR           4         64
BYPASS       1         16
IDCODE       32        512
BIST_RUN     1         16
TEST_SETUP   16        256
BIST_STATUS  104       1,664
===========  ========  ===========

The chain's testbench (``tb/dhe_tap_chain_tb.sv``) and the chain's BIST procedure with one failing
instance pass on sixteen copies of the final netlist (``make tap-chain-gate``, about a minute) and on
the RTL (``make tap-chain-rtl``).

Running BIST from the accelerator
=================================

All sixteen instances run BIST together, with their encoders out of reset and idle and ``clk``
running:

1. Reset the TAPs (``trst_n`` low, or five ``tck`` cycles with ``tms`` high).
2. Load TEST_SETUP (``1010``) with ``03FF`` in every instance. This is its reset value, so the step
   may be left out.
3. Load BIST_RUN (``1000``) with 1 in every instance. Every run starts at the same Update-DR.
4. Wait 4,000 ``clk`` cycles and then 8 ``tck`` cycles. A run took 2,752 ``clk`` cycles in
   simulation.
5. Read BIST_STATUS (``1001``) of the whole chain.
6. Load BIST_RUN with 0. The encoders resume and every status reads 0.

A good instance reads ``104'h3FF4``: done, and done for every SRAM. An instance whose SRAM i fails
also sets bit 3, bit 14 + i and its first failing address in bits 24 + 8i to 31 + 8i. For example,
an instance with a stuck bit at address 0x47 of ``u_token_ram2`` (SRAM 2) reads
``104'h470000013FFC``. The views hold these steps as SVF for one instance and for the chain of 16,
each with the expected ``tdo`` of a good die and of a die with one failing SRAM. RUNTEST in SCK
counts ``clk`` cycles. The procedures wait a fixed time and do not poll, so they assume an idle
encoder.

Scan
====

Each instance of release 1.3 has 24 chains of 873 or 874 flops (20,960 in all) between ``scan_in``
and ``scan_out``, with 6 lockup latches where a chain passes from one clock to another. Chain lengths
and order differ between the releases, so an accelerator's patterns must be generated from the views
of the release that it places. ``make handoff-descriptions`` writes the
chains of the final layout, traced from its DEF, and the TAP description into ``build/views/``:

=============================  ==========================================================================
File                           Contents
=============================  ==========================================================================
``dhe_scan_cells.csv``         every chain element by element, from its ``scan_in`` row to its
                               ``scan_out`` row
``dhe_scan.stil``              ScanStructures, the shift procedure and one capture procedure per clock
``dhe_scan.def``               the chains as a DEF SCANCHAINS section, read after ``dhe.def`` with
                               ``read_def -incremental``
``dhe.bsdl``                   instructions, IDCODE and data registers with their bit maps, in BSDL form
``dhe_bist_*.svf``             BIST procedures with expected results
=============================  ==========================================================================

==========  ===========================================================================
Column      Contents
==========  ===========================================================================
chain       0 to 23
element     position along the chain, 0 for the ``scan_in`` row
bit         flop index from ``scan_in``, blank for latches and ports
kind        scan_in, flop, latch or scan_out
cell        instance name in the netlist
clock       clock port behind the clock pin
edge        rise for a flop, low for a lockup latch (open while its clock is low)
parity_in   inversions from ``scan_in`` to the flop's bit or the latch's input, modulo 2
parity_out  inversions from there to ``scan_out``, modulo 2
==========  ===========================================================================

A chain of n flops takes n shift cycles. After the load, bit k holds the ``scan_in`` value of shift
cycle n - 1 - k, inverted where parity_in is 1. A captured bit k reaches ``scan_out`` before the
shift edge of unload cycle n - 1 - k, inverted where parity_out is 1. Each DEF chain is one ORDERED
list with its own PARTITION, which OpenROAD's reader requires, and the lockup latches are listed with
BITS 0.

``make views`` reads the BSDL with the grammar of the bsdl-parser package and the STIL with the
IEEE 1450 parser of the Semi-ATE-STIL package (its syntax and semantic passes), and holds what they
read to the RTL's instructions, opcodes, IDCODE and register lengths, and to the cell table: 24
chains, each ScanIn and ScanOut a declared scan signal, each ScanLength equal to its cells, and the
cells in the table's order (``tests/handoff/read_views.py``, seen failing on a wrong opcode, an
undeclared ScanIn, a short ScanLength, a syntax fault in each file and a missing BSDL). Neither parser
checks the test standard's rules, such as the mandatory boundary instructions, and the STIL has not
been read by an ATPG tool. The BSDL of release 1.1 has no BOUNDARY_REGISTER statement, which the
grammar requires; later commits write it as an empty cell table.

Spare cells
===========

Release 1.3 holds 968 spare cells for later metal-only fixes, which the flow places after the first
global placement. The count is 1% of the 96,317 logic cells placed at that stage, a common share for
a block that is opened below M1 for the last time, in 88 clusters of 11 cells. The clusters stand on a
square grid of 19.9 um pitch centred on the core, the widest pitch that still gives a spot to every
cluster 3 um clear of the core edge, the SRAM halos and the keep-out (90 spots, two skipped at an
even step). A fix therefore finds a cluster about 14 um away or less from most places in the
standard-cell area.

=====================  =======  ==========================================================================
Cell                   Each     Use and connection
=====================  =======  ==========================================================================
``INVx1``              2        inverter; input tied low
``BUFx2``              1        buffer; input tied low
``NAND2x1``            1        inputs tied low
``NOR2x1``             1        inputs tied low
``AOI21x1``            1        inputs tied high
``OAI21x1``            1        inputs tied high
``AO22x1``             1        two-input multiplexer with one of the inverters (the kit has no
                                multiplexer cell); inputs tied high
``SDFHx1``             1        scan flop: D tied low, clock on the ``clk`` tree, stitched into a scan
                                chain like every other flop
``TIELOx1``            1        the cluster's low tie
``TIEHIx1``            1        the cluster's high tie
=====================  =======  ==========================================================================

A cluster's cells are named ``spare_N_KIND`` (``spare_12_nand``, ``spare_12_flop``), and the gates'
outputs are free. The gates carry dont_touch, so that no later repair uses them by accident. The
spare flop is a scan flop like any other: it shifts in its chain and captures its tied-low data
input, so patterns see it, and a fix that uses it cuts its D from the tie. It is not dont_touch,
which would keep the clock tree's tools off its clock net.

Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views/``. It first brings the layout
up to date (``make layout``), which reruns only the stages whose inputs changed, so from a clean
checkout it runs the whole flow. The views of a layout in another folder are written with
``FLOW=folder``.

========================  ============================================================================
File                      Contents
========================  ============================================================================
``dhe.gds``               layout, with the SRAMs as empty cells of their names
``dhe.lef``               abstract: outline, signal pins on M4 (west and east) and M5 (south), supply
                          pins on the M9 straps, M1 to M7 and the implants blocked over the die except
                          the keep-out, M8 and M9 blocked over the whole die
``dhe_MODE_CORNER.lib``   timing model of mode MODE (func, bist, shift, capture) at SS (``slow``,
                          0.63 V, 100 C) or FF (``fast``, 0.77 V, 0 C), library ``dhe_MODE_CORNER``,
                          cell ``dhe``
``dhe.spef``              parasitics of the routed design, for both corners
``dhe.v``                 netlist for simulation, without taps, fillers and decaps
``dhe_pg.v``              netlist for LVS, every cell of the layout with its VDD and VSS
``dhe_MODE.sdc``          constraints of each mode as the models were written, in one file that
                          sources nothing
scan and TAP files        as in *Scan* above
========================  ============================================================================

The SRAMs are empty cells of their names in the GDS, because the kit's SRAM views have no layout.
The accelerator merges its own SRAM layouts by cell name when it streams out, as it does for its own
SRAMs; the abstract and the netlist name the same cells (``fakeram7_256x256``, ``fakeram_256x64``,
``fakeregfile_128x64``).

The kit's extraction rules hold one process model, so one SPEF serves both corners. Each model is
written in a session of its own, with one mode at one corner, because a model written with several
corners loaded took the slow clock-to-output at the fast corner too, which hides hold misses at the
accelerator's level. The models and constraints carry no input drivers, because a model counts a
driver's delay into every arc and the accelerator brings its own. The SRAM views are typical only,
so figures of paths through the SRAMs are estimates.

Timing the models
-----------------

The accelerator must time the models as follows.

* Clocks are propagated. With an ideal clock the timer takes the block's own tree out of every arc.
* The clock-to-output arcs carry no derate, while the input checks already hold the block's. The
  instances of ``dhe`` get the 5% early and late cell derates of sign-off and no check derate.
* Each output has two arcs from its clock. The one with an ``sdf_cond`` holds the early times.
* ``rst_n``, ``cfg_rst_n`` and ``trst_n`` are checked against their clocks with the block's tree
  counted, like any other input. The block bounds them to one period with the clock latency ignored,
  which no Liberty check can say. A path into a model's reset pin must therefore never get
  ``-ignore_clock_latency``, because the tree inside the block would then read as slack (about
  320 ps on ``rst_n`` at SS).
* ``scan_en`` and ``test_mode`` are held by case analysis in every mode, so no model checks them.

The func and bist models are the same today, and shift and capture differ by under half a
picosecond, but each mode keeps a file of its name.

How the models were checked
---------------------------

``make views`` checks every model against the block's own timing of the same mode and corner. The
model is the only instance of a top level whose ports carry the block's names, timed with the mode's
constraints. The block is the routed database with parasitics extracted by the flow's rules. Both
list the worst setup and hold slack of every port, first without drivers and then with the block's
own (BUFx4 on the clocks, BUFx2 on the other inputs). On both sides the port budgets count from the
clock's edge at the port, and the resets are timed against their clocks. A port fails when the two
differ by more than 5 ps, the block's hold margin for the accelerator, or when it is timed on one
side only. In the release run r13 the model read as follows, model minus block in ps (on release
1.3's layout, run r16: worst 4.73 ps at SS and 3.99 ps at FF, with drivers):

=====================  ===========  ==========================  ==========================
Mode and corner        Port checks  Worst, no drivers           Worst, with drivers
=====================  ===========  ==========================  ==========================
func, bist at SS       922          -1.01 (scan_out[15] setup)  -3.95 (scan_out[15] setup)
func, bist at FF       922          -0.58 (scan_out[14] setup)  -3.52 (scan_out[1] setup)
shift, capture at SS   920          -1.01 (scan_out[15] setup)  -3.95 (scan_out[11] setup)
shift, capture at FF   920          -0.58 (scan_out[14] setup)  -3.52 (scan_out[1] setup)
=====================  ===========  ==========================  ==========================

Without drivers no model is optimistic by more than 0.01 ps. With drivers, a driver sees a model pin
as one capacitance where the block has wires, which made some checks up to 2.7 ps optimistic
(``tdo`` hold at FF, ``tdi`` setup at SS). The
check fails the fast model against the slow block, and a model with the arcs of ``m_axis_tvalid``
made 10 ps slower (``make views-check-fails``). The abstract and both netlists are held to the routed
DEF in the same run: outline, every pin on its edge and layer, obstructions over every wire, via and
cell on M1 to M7, the keep-out open below M8, every cell with its supplies in ``dhe_pg.v``, and
exactly the cells with a function in ``dhe.v``.

What is an estimate
===================

Every figure that rests on an SRAM is an estimate, because the kit's SRAM views are typical only and
their power is the specification's assumption: the timing of paths into and out of the SRAMs (their
own delays carry a 10% derate), the power of both loads and the IR drop.
