====================================================
r14: revision 2 as an ECO on release 1.1's layout
====================================================

Commits ``b49a3dc`` to ``2290c9b``. Revision 2 adds the BLOCK_LIMIT register (0x0A) and raises the
ID register and the TAP's IDCODE to version 2 (*Specification*, Revisions). Release 1.1's RTL,
constraints and layout scripts are untouched: ``make layout`` rebuilt release 1.1's final database
byte for byte (DEF sha256 ``2d6e3a80...``, netlist ``3558f60b...``, as in r13), and the ECO stages
started from it. The ECO layout passed the project's checks and its hand-off views were built from
it, and a whole run of the ECO's sign-off configuration (``signoff/dhe_eco.toml``, name
``dhe-eco``) ended **SIGNOFF PASS** and wrote its figures to ``runs/signoff.csv`` beside release
1.1's. All of this ran in the development folder on the build of ``2290c9b``'s scripts; the
clean-checkout release run is separate (r15).

The change
==========

``eco/rtl.patch`` changes four files: ``dhe_regs.sv`` (the register, reset to 4,095 as the limit
less one, writes of 1 to 4,096 taken and others ignored, reads of the limit), ``dhe_ingest.sv`` (the
limit is taken with each token into the ingest FIFO, whose entry grows from 42 to 55 bits, and the
open block keeps its first token's limit), ``dhe_tap.sv`` (IDCODE ``32'h2DE50001``) and ``dhe.sv``
(wiring). ``eco/tests.patch`` adds the bench parts, five cases and the model's BLOCK_LIMIT, and the
Deflate reader that finds block boundaries in the output.

Synthesis of the patched copy with revision 1's script gives 90,245 cells (sign-off's own
synthesis: 90,235) against 89,989 (89,979).

Cones brought in
================

``eco/cones.py`` compares the patched netlist with release 1.1's final netlist by register name.
Simulation with registers and ports free finds 686 endpoints whose function differs (register
inputs and ports), among them the register port's read data (``u_regs.access_read_data``, which
carries ID, and the new register's reads) and the TAP's data shift register (IDCODE capture). Each
cone is copied back to the first net that is equal or inverse to a frozen one, and every such stop
net and endpoint is proved in ABC (879 stop nets). Dead frozen cells of the same function are
rewired before new ones are added:

======================================  ===========
Cone transfer                           Count
======================================  ===========
Cells added (logic)                     499
Flops added                             76
Frozen cells rewired                    572
Pins moved                              1,650
Frozen cells removed (dead)             270
======================================  ===========

The patched final netlist was proved equal to the patched RTL by the project's equivalence job
(``make eco-cones``) before any layout step ran. The 76 new flops are the 12 of ``limit_last`` in
``u_regs`` (the limit less one), 13 in each of the ingest FIFO's four entries (the limit less one and
a flag for a limit of 1, 52 in all) and the 12 of ``block_last`` in ``u_ingest`` (the open block's
limit less one). The changed cones with the most endpoints are the token buffer's hold data (256),
the ingest's token assembly (224), the register port's read data (13) and the TAP's data shift
register (2).

ECO stages
==========

Each stage reads the database of the one before, and every old cell is set LOCKED around
legalization and PLACED after it, so no cell of release 1.1 moves.

==========  =========================================================================================
Stage       What it did
==========  =========================================================================================
1_logic     575 cells, the 76 flops among them, placed into free sites near the cells they join (the
            legalizer took 122 of them away from their target for want of a nearer free site, the
            farthest by 14.7 um); 270 cells removed; 1,441 nets changed, 863 of them had wires, which
            were removed
2_spares    96 clusters of 11 spare cells (below)
3_scan      172 flops (76 new, 96 spare) stitched, each into the nearest chain with room; 172 nets
            lose their wires
4_clock     new and spare flops on nearby leaves of the ``clk`` tree (at most four over the cluster
            size); routing of the changed nets, then repair of the nets of new, resized or moved
            cells: 11 cells resized, 5 resized cells kept their old size because the new one did not
            fit in place
5_route     incremental global and detailed routing, two routed repair rounds, antenna check (0
            nets), the router's wiring check (0 faults), no net left without a wire
final       DEF, database, netlist, chain table and timing; GDS and picture
==========  =========================================================================================

Sign-off's frozen comparison with release 1.1's final DEF:

====================  ======  ==============================  ====================================
Frozen figure         Run     Goal, set before the first run  Note
====================  ======  ==============================  ====================================
cells_added           1,801   at most 2,400                   575 of the cones, 1,056 spare, the
                                                              rest repair buffers
cells_removed         270     at most 800                     the dead cone cells
cells_resized         30      at most 300                     repair
cells_moved           0       0                               old cells locked
nets_rerouted         3,501   at most 6,000
====================  ======  ==============================  ====================================

Ports, pins, pin order, outline, placement, clock tree and the supply layers M8, V8 and M9 passed
with 0 changes; the 270 removed cells and the 172 new and spare flops (on the clock tree) are the
exceptions, written by ``eco/frozen_except.py`` from the change list into
``signoff/dhe_eco_frozen.toml``, and none of them is unmatched.

Utilization after the ECO: 53.6% of the core less the keep-out (53.3% before), 106,440 cells besides
taps and fillers (SLVT 3.1%). The outline is release 1.1's.

.. image:: r14_eco_routed.png
   :width: 600

Spare cells
===========

1,056 spare cells, 1% of the 105,214 logic cells of the routed layout, in 96 clusters of 11: two
``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` (a multiplexer
with one of the inverters, the kit having no multiplexer cell), ``SDFHx1``, ``TIELOx1`` and
``TIEHIx1``. The clusters stand on a square grid of 18.4 um pitch centred on the core, the widest
pitch that gives every cluster a spot 3 um clear of the core edge, the SRAM halos and the keep-out
(98 spots). Inputs are tied, gate outputs are free. The spare flops are scan flops on the chains:
data input tied low, scan enable and a nearby ``clk`` leaf connected, no dont_touch, counted in the
chain balance, and listed under the frozen clock tree's exceptions.

Timing before and after
=======================

The flow's timing on extracted parasitics, in ps:

=====================  ==========  =========  =========  =========  =========  =========
Scene                  release     1_logic    3_scan     4_clock    5_route    final
                       1.1         (after)    (after)    (after)    (after)
=====================  ==========  =========  =========  =========  =========  =========
func SS setup          71.5        71.3       71.5       59.3       26.9       26.9
func SS hold           17.5        -26.8      -29.0      -33.7      18.3       18.3
func FF hold           7.3         -15.9      -15.9      -12.7      7.5        7.5
=====================  ==========  =========  =========  =========  =========  =========

The hold misses after 1_logic are those of the new flops' unrepaired inputs, which the stages
repair once the flops are on the tree and routed. After detailed routing the first repair round read
-39.1 ps of setup, the second +27.3 ps. The worst setup endpoint of the final database is
``u_regs.limit_last[11]`` (the new register, from the register port's write data).

Sign-off reads:

===========================================  ======================  ======================
Sign-off figure                              Release 1.1 (r13)       ECO (r14)
===========================================  ======================  ======================
Setup slack, SS, func and bist               +63.5 ps                +52.4 ps
                                                                     (``u_regs.write_data[1]`` to
                                                                     ``u_regs.limit_last[11]``)
Hold slack, FF                               +7.3 ps                 +7.28 ps
Power, workload                              56.69 mW                56.89 mW
IR drop, VDD / VSS                           2.05% / 1.69%           2.05% / 1.69%
Mutants, default draw                        29 of 30, 19 of 20      29 of 30, 19 of 20
Coverage, lines / branches                   99.56% / 99.26%         99.56% / 99.26%
Cells, synthesized                           89,979                  90,235
Bench at 4,096: tokens a cycle, header       1.0, 1,573              1.0, 1,573
Bench at 512: tokens a cycle, header         (no register)           0.366, 1,566
===========================================  ======================  ======================

The worst clock slew at TT is now 46.9 ps (limit 60), at ``spare_7_flop``, a spare flop 31.1 um from
the buffer of the leaf it joined; release 1.1 read 43.9 ps. The flow reads 26.9 ps on the endpoint where sign-off reads 52.4 ps. A report of the same path from
the final database in the flow's own session (read after the run) shows where: the flow's extraction,
with the kit's via resistances set, gives the path's nets about 4% more capacitance (17.96 against
17.26 fF at the output of ``eco_119427``, 18.21 against 17.47 fF at the last buffer), so each stage's
slew and delay come out higher and the data arrive 21.7 ps later (1,466.2 against 1,444.5 ps); the
capture clock's reconvergence credit and the setup time take another 3.8 ps. In release 1.1 the flow
read 8 ps more than sign-off, on another path. Power, IR drop and
timing through an SRAM rest on the typical-only SRAM views and are estimates.

Sign-off
========

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 182 s
   PASS  frozen       10 of 10 items passed, 292 s
           note: placement: frozen.except allows 270 changes
           note: clock_tree: frozen.except allows 172 changes
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  bench        17 of 17 items passed, 776 s
   PASS  coverage     3 of 3 items passed, 978 s
   PASS  lvs          7 of 7 items passed, 989 s
   PASS  slack        78 of 78 items passed, 1224 s
   PASS  power        5 of 5 items passed, 1535 s
   PASS  gatesim      24 of 24 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1787 s
   PASS  rtl          6 of 6 items passed, 1954 s
   PASS  drc          3 of 3 items passed, 2101 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2472 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dhe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the ECO's final netlist against sign-off's synthesis of the patched RTL, and
``rtl`` that synthesis against the patched RTL (both 6 of 6, with ``scan_en`` and ``test_mode`` at
0). ``gatesim`` runs the whole bench on both netlists. The run took 41 minutes at 8 jobs, with the
project's checks and views beside it for the first half. ``--record`` added 21 ``dhe-eco`` rows to
``runs/signoff.csv`` and kept the 19 ``dhe`` rows of release 1.1; the name column keeps the two
configurations apart.

Mutant draws
============

Two more draws on the patched RTL, each in a run of its own
(``signoff run signoff/dhe_eco.toml --only mutants --seed S --out build/signoff/eco_mutants_seedS -j 4``,
10 and 11 minutes), beside the release run's layout:

=============  ======================  ==================  ======================================
Draw           All modules             Control logic       Release 1.1 (s03, same draw)
=============  ======================  ==================  ======================================
default        29 of 30                19 of 20            29 of 30, 19 of 20
``--seed 7``   26 of 30 (1 set aside)  18 of 20            26 of 30, 18 of 20
``--seed 13``  26 of 30 (2 set aside)  19 of 20            26 of 30, 19 of 20
=============  ======================  ==================  ======================================

Every survivor lies in revision 1's logic and is one that s03 lists with its reason: default
``dhe_sram_rf128x64.sv:71`` and ``dhe_sram_sp256x64.sv:36``; seed 7 ``dhe_sort_queue.sv:54``,
``dhe_tap.sv:107``, ``dhe_sorter.sv:366``, ``dhe_clock_gate.sv:9``, ``dhe_bist.sv:201`` and
``dhe_header_length_table.sv:51``; seed 13 ``dhe_sorter.sv:337`` (in both groups),
``dhe_tree_builder.sv:258``, ``dhe_sram_rf128x64.sv:42`` and ``dhe_clock_gate.sv:9``. No mutant of
the patched lines survived in these draws. Coverage of the patched RTL is 99.56% of lines and 99.26%
of branches, as release 1.1's.

Chains
======

24 chains of 866 to 883 flops (the longest 1.96% over the shortest), 20,964 flops, 8 lockup latches
as before:

.. code-block:: text

   chain   0    1    2    3    4    5    6    7    8    9   10   11
   flops 871  873  883  880  872  879  883  883  868  866  870  883
   chain  12   13   14   15   16   17   18   19   20   21   22   23
   flops 870  870  870  869  875  871  868  872  874  871  870  873

Project's checks on the ECO layout
==================================

``make eco-checks`` and ``make eco-views`` run the project's own targets in ``build/eco/tree``,
which holds the patched sources and links the ECO layout in as the final layout:

==================================================  ======================  ======================
Project's check                                     Release 1.1 (r13)       ECO (r14)
==================================================  ======================  ======================
Floorplan and scan targets                          26 passed, 53.3%        26 passed, 53.6%
Scan shift of the final netlist                     24 of 24 chains         24 of 24 chains
Reset from X (four-state)                           pass                    pass
IR drop, workload, VDD / VSS                        1.34% / 1.67%           1.34% / 1.68%
IR drop, BIST on all SRAMs, VDD / VSS               1.32% / 1.68%           1.32% / 1.69%
IR drop at sign-off's SRAM powers, VDD / VSS        2.17% / 1.72%           2.17% / 1.73%
Power, workload / BIST (ratio)                      50.4 / 44.3 mW          50.60 / 44.42 mW (0.878)
Scan description against the stitch                 24 of 24 chains         24 of 24 chains
BIST procedure, one instance, good / failing SRAM   pass / pass             pass / pass
BIST procedure, chain of 16, one failing instance   pass (4,512 bits)       pass (4,512 bits)
Timing models against the block, 8 of 8             3.95 / 3.52 ps          3.96 / 3.53 ps
BSDL and STIL readers                               15 of 15                15 of 15 (IDCODE
                                                                            2DE50001, 20,964 cells)
==================================================  ======================  ======================

Every bad case of these checks failed as it should. Revision 1's views against the ECO
(``make eco-views-version-fails``): the good die's BIST procedure written from ``rtl/`` fails on the
ECO netlist at its IDCODE scan alone (``tdo`` reads ``2de50001`` where it expects ``1de50001``, 2
bits in 1 of 12 scans), and its BSDL fails the reader's check against the patched TAP on the IDCODE
alone (``1DE50001``, ``2DE50001`` in the RTL).

DRC windows
===========

Sign-off's DRC runs the deck on 126 of the die's 630 windows (35 columns by 18 rows of 9.81 by
9.53 um), drawn with a weight on the windows that hold more signal wire. Two more draws ran on the
ECO layout, each in a run of its own with its own output folder
(``signoff run signoff/dhe_eco.toml --only drc --seed S --out build/signoff/eco_drc_seedS -j 3``,
24 minutes each, beside the whole run). All three passed with no judged marker:

============  =======  ======================  ===============
Draw          Windows  ECO windows among them  Stock markers
============  =======  ======================  ===============
default       126      112                     139,381
``--seed 3``  126      118                     143,084
``--seed 5``  126      108                     143,725
together      256      225 of 459
============  =======  ======================  ===============

``eco/drc_windows.py`` finds the windows that the ECO touched by comparing release 1.1's final DEF
with the ECO's: a window counts if it holds part of a cell that the ECO added, removed or resized
(cell outlines from the LEFs) or any wire or via, old or new, of a net whose routing changed. Its
counts of changed cells and nets equal sign-off's frozen figures (1,801 added, 270 removed, 30
resized, 3,501 nets rerouted). It places each drawn window by the grid square that holds most of
its small shapes, and it stops on a draw folder with no window in it (shown once).

=================================  =========  ===========================
Windows that hold                  Windows    Checked by the three draws
=================================  =========  ===========================
an added cell                      224        134
a removed cell                     20         11
a resized cell                     26         22
a rerouted wire                    459        225
any of these                       459        225
fill cells changed (not counted)   255        147
=================================  =========  ===========================

The rerouted nets reach 459 of the 630 windows, because a changed net loses and gets back its whole
route, long ones included. **234 windows that the ECO touched were not checked by any draw.** The
picture ``r14_drc_windows.svg`` (written by the same script) shows which: dark green touched and
drawn, orange touched and not drawn.

What failed on the way
======================

- Stitching each new flop into the chain of its neighbours made one chain of 884 flops, 2.08% over
  the shortest (review finding E3). Each new or spare flop now goes into the nearest chain that
  still has room.
- In a probe run, legalization moved three resized old cells, which the frozen placement counts as
  moved. The repair now keeps a cell's old size when the new one does not fit in place (5 cells in
  this run).
- The frozen exceptions were first written with ``??`` patterns for the escaped bus brackets; an
  entry that matches no change fails sign-off's ``listed`` item. ``eco/frozen_except.py`` now writes
  every name as the layout prints it.
- A first run of the stages had ``ECO_HOOKS`` unset, so the router's own repair setting and wiring
  check were left out without a word. The tools' make include exports it, and the routing stage now
  records when its wiring check did not run.
- The check that revision 1's procedure fails against the ECO looked for ``1de50001`` in what
  ``tdo`` read, and so failed a correct bad case. It now holds the failure to the IDCODE scan alone.
- A machine stop ended the first whole ECO sign-off run; this run is its repeat.
