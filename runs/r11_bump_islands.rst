=============================================================
r11: bump pattern for both nets at the edges, with M9 islands
=============================================================

Commit ``d4d4389``, RTL of ``13818cd``. The corrected limits give the SRAM power entries for IR above
zero: 1.584 mW for each 256x256 SRAM, which brings it to the specification's 4.0 mW, and 0.001 mW for
the 256x64 SRAMs and the register files, whose views already draw 2.42 and 4.70 mW, above the
specification's 1.5 mW. Sign-off therefore solves the drop at a heavier SRAM load than the
specification assumes, and the 2.4% limit holds at that load.

The cause of the open power and IR rows of r09 and r10 was the old limits' entries below zero, not
the sign-off command: its power check takes only entries above zero, as its help states, so it
stopped on them. Both rows are gone from ``signoff/pending``. The records of r09 and r10 are left as
they were written.

Before: the release layout at sign-off's load
=============================================

``signoff run --only power,ir -j 4`` on the layout that ``make signoff`` builds from ``298b90e`` (the
layout of r09 and r10), with the corrected limits:

.. code-block:: text

   PASS  power        5 of 5 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.6614 % (at most 2.4), 16.8 mV at _110803_ (30.591, 167.4)
   figures: power_mw=56.569 macro_power_mw=39.69 ir_drop_pct=2.6614 ir_drop_mv=16.767

VDD passed at 1.0579% (6.67 mV at (48.195, 128.25)). VDD entered at four bump columns (x = 21.6 to
321.6 um) and VSS at three (x = 71.6, 171.6 and 271.6 um), so the west and east strips lay about
70 um from any VSS bump. The worst VSS point sits beside the clock buffer of ``u_hist_ram1``, in the
channel between the two histogram register files in the north-west corner, which sign-off counts at
4.7 mW each.

Choosing the pattern
====================

The drop maps of both nets at sign-off's load show where the current travels. Its worst points sit
at the top rows of the histogram channel (about (24, 167) um), where the two register files and the
histogram logic draw about 12 mW between them, and beside the clock buffer of ``u_token_ram0`` on
the west edge. Bump patterns were compared on the r10 layout with the layout tool's static solver, the
kit's resistances, sign-off's instance powers from its power report and the 256x256 SRAMs at 4.0 mW,
each bump fed at the nearest M9 strap of its net (a scratch script, not kept in the project). On the
alternate columns it read 1.07% and 2.78% where sign-off reads 1.06% and 2.66%, so it runs a little
high.

==========================================================  ============  ============
Pattern (VDD/VSS bumps)                                     VDD           VSS
==========================================================  ============  ============
alternate columns, as built (16/12)                         1.07%         2.78%
edge columns VSS at the corners, VDD between (12/16)        2.54%         1.45%
edge columns VDD at the corners, VSS between (12/16)        1.45%         2.33%
every column, VDD at the corners (14/14)                    1.19%         2.44%
every column, VSS at the corners (14/14)                    2.12%         1.51%
the same with the columns at x = 71.6 and 271.6 all VDD     2.01%         2.12%
==========================================================  ============  ============

Symmetry under MX and MY puts all four corner bumps on one net, so the other net always reaches the
north-west register files from the next bump over. With VSS at the corners, halving the resistance
of M8 and M9 in the same solve lowered the worst VDD drop from 13.4 to 9.1 mV, halving M5 to M7 only
to 11.9 mV and M1 to M4 to 11.5 mV: the sideways path on M8 dominates. M8 is already at its widest
straps (2.0 um, the layer's maximum width) and closest spacing, and M9 cannot take more straps and
keep an odd number between two bump columns, so the pattern with VSS at the corners was taken.

The first build cut every M9 strap at 35.8 and 135.8 um and gave the south and north rows' segments
the other net. That cut the vertical path on M9 between the rows, and the same solve on that layout
read 2.57% on VDD. The built version cuts only the strap under each bump of the other net, into an
island of the bump's net with five V8 arrays to its M8 straps, and leaves every other strap whole: the
solve reads 2.11% and 1.49%. The grid step logs::

   power grid: 56 VDD and 58 VSS M9 segments, 2800 V8 arrays before the cut and 2786 after

The 14 arrays lost are those whose M8 strap crosses a cut gap.

Review of the change
====================

A review of the new bump plan (design review rows R14 to R16) found the integration notes still
giving the alternate columns, which would short the supplies at 14 bumps of an accelerator built from
them, and a latent fault of the island step: with another row pattern (``VDD VSS VSS VDD``) it left
an inverted 2 um segment of the strap's own net between two islands. Islands of neighbouring rows
now join, an empty segment stops the grid step, and a check stops it where M9 segments of the two
nets touch. With the built pattern the grid is byte for byte the same. The two other row patterns
run clean, and with the cut gap set to zero the new check stops the step::

   Error: power_grid.tcl, 215 power grid: the VDD M9 segment 320615 35800 322615 135800 touches the VSS segment 320615 2151 322615 35800

After: the layout of ``d4d4389``
================================

The layout was rebuilt from the grid step. Placement, clock tree and routing follow r09 to within a
few nets: 0 overflow after global routing, 0 router markers, and the final timing of r09 to the
tenth of a picosecond (+74.1 ps setup at SS, +6.6 ps hold at FF on the flow's extraction).

A whole sign-off run with ``--record`` at 8 jobs passed every check that it reached and was stopped
after 72 minutes, once the register-port fault of r12 made a new layout necessary. Its IR check:

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 14 points of power.sources

   VDD  worst drop 12.2 mV, 1.93 %
   VSS  worst drop  9.7 mV, 1.54 %

Lock, design, size, placement, structure, bench, grid, crossings, equiv, coverage, LVS, power,
macros, IR, parasitics, electrical, slack, corners, gatesim, rtl, routing and DRC passed (DRC on 126
of 630 windows). Mutants, clocks, sdc, constrained, exceptions, levels, goals, faults and the record
did not finish, so this run wrote no record.

The project's IR check (``make check-ir-drop``) on the same layout:

==========================================  ==============  ==============
Solve                                       r09 VDD / VSS   r11 VDD / VSS
==========================================  ==============  ==============
Workload, specification's SRAM powers       0.86% / 1.81%   1.29% / 1.40%
BIST on all SRAMs, specification's powers   0.88% / 1.79%   1.27% / 1.40%
Workload, sign-off's SRAM powers            not run         2.11% / 1.49%
Sign-off                                    1.06% / 2.66%   1.93% / 1.54%
==========================================  ==============  ==============

Every solve now has at least 0.29 points of margin against 2.4%, and sign-off's at least 0.47.
The project's solve at sign-off's SRAM powers reads 0.18 points above sign-off's own on VDD, since its
cell power comes from the netlist simulation rather than sign-off's activity.
