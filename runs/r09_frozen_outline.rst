=====================================================
r09: the frozen outline, the IR drop at its cause
=====================================================

Commit ``a498f78``, RTL of ``13818cd``. The whole flow ran again from synthesis, which gave the same
netlist as r08 (90,284 cells), into a fixed die of 343.2 x 171.6 um.

Outline
=======

The die is now fixed in the settings (``DIE_SIZE``) instead of sized from the synthesized area. The
routed area of r08, 29,711 um2 of cells, taps and SRAMs, at 53% of the core less the keep-out gives
a 2:1 die of 343.2 x 171.6 um with 2.16 um margins, 58,893 um2 against the goal of 58,700 to
59,100 um2. The core takes the whole sites and rows that fit, 338.85 x 167.13 um. The keep-out is
centred a third of the die's width in, on the die's midline, at (114.4, 85.8) um. The floorplan
check holds the die to 2:1 within 0.5% and to the area goal:

.. code-block:: text

   PASS  outline: die 343.200 x 171.600 um, width over height 2.0000 (target 2 within 0.5%)
   PASS  die area: 58893.1 um2 (goal 58700 to 59100)
   PASS  core: core 338.850 x 167.130 um, 2.160 to 2.310 um inside the die
   PASS  utilization: 53.3% of the core less the keep-out (target 53% within 3 points)

The routed design fills 53.3%, within half a point of the target. Of the 10 um of extra width, the
histogram channel took 4 um (below), the keep-out moved 2.6 um east with the third of the width, and
TB2, the workspaces and TB3 moved east with it.

IR drop
=======

r08 left 0.35 points of margin in the project's check (2.04% on VSS), and sign-off's worst spot was
the clock buffer of ``u_hist_ram1`` in the 12 um channel between the two histogram register files.
In the project's check at the specification's SRAM powers that buffer read 12.15 mV against 8.2 mV
a few microns away: a local drop of 4 mV from one BUFx12f. The core's M5 straps of one net fell
inside the two macros' halos, so the channel's rails reached that net only along their own length
from outside the channel. Two SRAM clock buffers sat on the same rail there.

Three changes, each at a cause:

* The grid step now fails when a row, and so any stretch of rail between macros, passes under no M5
  strap of each net. On the r08 floorplan it fails 132 rows, all in the histogram channel:

  .. code-block:: text

     Error: power_grid.tcl, 142 power grid: 132 rows pass under no M5 strap of a net: {ROW_477_3 (VDD)}
     {ROW_478_3 (VDD)} ...

  The histogram channel is 16 um wide now, which always holds a strap of each net.
* Each SRAM clock buffer is placed 2 to 8 um out from its SRAM's pin edge and up to four rows from the
  pins, where its rails are closest to a strap of each net, and no two share a rail within 10 um.
* The bump grid is centred on the die, the first bump at (21.6, 10.8) um instead of (25, 25) um. Four
  rows of bumps then fall on the block instead of three (16 VDD and 12 VSS bumps against 12 and 9),
  the north edge is 10.8 um from a bump row instead of 46.6 um, and a mirrored instance meets the same
  pattern.

The worst spot is still next to the histogram clock buffer, but its local drop is gone (11.42 mV
against 11.32 mV beside it). What is left is the distance from the west edge to the first VSS bump
column, about 70 um.

.. image:: r09_ir_drop.png
   :width: 100%

=============================================  ==============  ==============
Project's checks                               r08             r09
=============================================  ==============  ==============
IR drop VDD / VSS, workload                    2.03 / 2.04%    0.86 / 1.81%
IR drop VDD / VSS, BIST on all SRAMs           2.01 / 1.99%    0.88 / 1.79%
Margin to 2.4%, worst net and load             0.36 points     0.59 points
Workload power, views' SRAM power              50.3 mW         50.3 mW
BIST power, views' SRAM power                  44.3 mW         44.2 mW
=============================================  ==============  ==============

The worst instances are ``u_hist_ram1_u_macro_clock_buffer`` at (29.4, 167.4) um on VSS for both
loads, and a flop of ``u_token_ram1``'s write data at (47.4, 128.3) um (workload) and an inverter
beside it (BIST) on VDD. All of these figures rest on the specification's SRAM powers and the
typical-only SRAM views, so they are estimates.

Flow
====

==================================================  ==============  ==============
Flow figures                                        r08             r09
==================================================  ==============  ==============
Setup at SS, func, placed (placement parasitics)    not recorded    +4.1 ps, TNS 0
Global route overflow, first routes / final         30,914 / 3      39,912 / 3
Setup at SS, func, extracted                        +117.3 ps       +74.1 ps
Setup TNS                                           0               0
Hold at FF, extracted                               +5.8 ps         +6.6 ps
Router's markers after the ECO stage                0               0
Cells besides taps and fillers                      103,471         104,883
Utilization, core less keep-out                     55.6%           53.3%
==================================================  ==============  ==============

The first global routes crowd more than in r08, around the pin edge of TB2 (142% of the tracks near
(174, 92) um, where r08 read 133% near the keep-out); the router still closed them. Setup at the end
is 43 ps below r08's and positive in every mode.

The clock trees at SS spread 107.7 ps over the 20,610 clk registers (the clock report of the tree
stage), against 98.6 ps in r08.

Sign-off
========

The whole run with ``--record`` (``-j 6``, 1 h 45 min) ended with 26 checks passed, the rtl proof
among them, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   ERROR power        0 of 1 items passed
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row dhe:record: remove the row
   SIGNOFF FAIL dhe (not signed off): 26 passed; failed: power, record; open: ir

==========================================  ==========================================================
Sign-off figure                             r09
==========================================  ==========================================================
Setup, func and bist at SS                  +84.5 ps (``u_histogram.clear_running`` to ``u_regs``)
Hold, every mode at FF                      +7.0 ps
Clock slew at register pins, TT             42.5 ps against 60 ps
Port skew, clk                              29.1 ps against 58.8 ps
Slew, capacitance                           0.240 ns against 0.32 ns, 11.4 fF against 23.0 fF
Die area                                    58,893 um2 (goal 58,700 to 59,100)
DRC                                         0 violations on 126 of 630 windows
==========================================  ==========================================================

The limits now give the SRAM power for IR as the specification's figure less each view's own, and
for the 256x64 SRAMs and the register files that entry is negative (-0.916 and -3.204 mW). The power
check refuses a negative entry and ends before any figure, so the drop is not solved either. Its
``instances.tsv`` holds the views' own SRAM power: 2.419 to 2.425 mW for each 256x256, 2.417 for each
256x64 and 4.705 to 4.712 for each register file, which the entries would bring to 4.00, 1.50 and
1.50 mW. Both rows stand in ``signoff/pending`` as faults of the command, with the project's check at
the specification's SRAM powers in their place. The record row was removed, since the run wrote the
record.

A second whole run on the same layout (``-j 8``, 1 h 17 min, commit ``7d819ff``, without
``--record``) read the pending list as it now stands and held the run's figures to the record:

.. code-block:: text

   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   PASS  rtl          6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN dhe (not signed off): 27 passed; open: power, ir
