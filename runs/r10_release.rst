====================================================
r10: release run, make signoff from a clean checkout
====================================================

Commit ``055a9f9``, RTL of ``13818cd``. A fresh clone of the repository, with an empty build
folder, ran ``make signoff`` to its end: the layout from synthesis, the project's checks on the
final design, the hand-off views with their checks, and the whole sign-off run at 8 jobs. It ended
with exit status 0 and SIGNOFF OPEN.

Before it, the power and IR drop checks of sign-off 1.6d ran once more on the r09 layout
(``--only power,ir``, 25 min), since the command had changed since r09. The power check refused the
specification's SRAM power entries below zero with the same message as before, so both pending rows
stand as they were.

A first start of the release run, from a clone outside the project's folder, was stopped at the
start of its sign-off run: its lock check found no locked limits beside the checkout and marked
itself not applicable. The release run was started again from a clone beside them, where the lock
check compares the limits and passes.

Steps and times
===============

====================================================  ==========  ============
Step                                                  Ended       Wall time
====================================================  ==========  ============
Layout, synthesis to GDS and picture                  02:27       15 min 34 s
Project's checks (``make signoff-checks``)            02:38       11 min
Hand-off views and their checks (``make views``)      02:43       4 min 30 s
Whole sign-off run (``-j 8``)                         04:11       1 h 28 min
All of ``make signoff``                                           2 h 0 min 38 s
====================================================  ==========  ============

Same layout as r09
==================

The routed DEF is byte for byte that of r09, the final netlist and the picture too. The GDS differs
only in the time stamps of its records: a structural comparison of the two GDS files finds no
difference. The timing of the final database is the same to the tenth of a picosecond:

.. code-block:: text

   scene           setup    setup TNS       hold     hold TNS
   func_ss          74.1          0.0       18.1          0.0
   func_ff         335.3          0.0        6.6          0.0
   shift_ss       4216.8          0.0       18.1          0.0
   shift_ff       4445.8          0.0        6.6          0.0

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   OPEN  power        0 of 1 items passed
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN dhe (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Comparison with r09 and the record
==================================

Every check of the release run has the same status and the same count of items as the second r09
run, and every figure of its report equals that run's, except the RTL simulation's wall time
(8.7 s against 8.4 s). Each of the 20 figures in ``runs/signoff.csv`` equals the release run's to
the digits that the record keeps (setup +84.452 ps, hold +7.004 ps, 90,274 synthesized cells,
879,589 um of wire, 173,017 timed endpoints among them). The project's checks read as in r09:

==================================================  ==================================
Project's check                                     r10, as in r09
==================================================  ==================================
Floorplan and scan targets                          26 passed, 53.3% utilization,
                                                    SLVT 1,510 of 104,873 cells
Scan shift on the final netlist                     24 of 24 chains
IR drop, workload, VDD / VSS                        0.86% / 1.81% (5.45 / 11.42 mV)
IR drop, BIST on all SRAMs, VDD / VSS               0.88% / 1.79% (5.52 / 11.28 mV)
Power, workload / BIST, views' SRAM power           50.3 / 44.2 mW
Scan description against the stitch                 24 of 24 chains
BIST procedure, one instance, good / failing SRAM   pass / pass
BIST procedure, chain of 16, one failing instance   pass (4,512 bits compared)
Timing models against the block, 8 of 8             worst 4.58 ps at SS, 3.79 ps at FF
==================================================  ==================================

The size figures of sign-off leave the ten SRAMs out: 90,274 synthesized and 104,873 placed cells
besides taps and fillers, where the flow's own counts in earlier records, 90,284 and 104,883, include
them. Sign-off's utilization, 52.7%, is taken over the whole core; the floorplan check's 53.3% is
taken over the core less the keep-out.

Power, IR drop and every timing figure through an SRAM rest on the typical-only SRAM views and the
specification's SRAM powers, so they are estimates.
