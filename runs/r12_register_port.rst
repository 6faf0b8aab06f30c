=============================================================
r12: register port fault after freeze, the bench's new checks
=============================================================

Commit ``f2e56be``, RTL of ``c80b945``. The bench gained checks for the mutants that other draws of
sign-off's mutant check leave alive (below). One of them found a fault in the frozen RTL, which
called for the second RTL change after freeze.

The fault
=========

The new last part of the ``bist`` run reads STATUS throughout a BIST run on an idle encoder. Every
read must be acknowledged within 12 ``cfg_clk`` cycles, which the interface allows whenever neither
domain is in reset, and the reads must see ``clearing`` once, since STATUS shows it while the
histograms are cleared after a reset or a BIST run. On the RTL of ``13818cd`` the run stopped at:

.. code-block:: text

   ERROR at 275187.370 ns: no cfg_ack within 12 cycles of a read of register 02
   BENCH FAIL: 1 errors

The register block started no access while the histograms were being cleared, after a reset or a
BIST run alike. A read that met the 128-cycle clear at the end of a BIST run was acknowledged 19
``cfg_clk`` cycles after its request, and ``clearing`` could never be read as 1. The interface
makes a request wait for the clear only after ``rst_n``. The four-state simulator and the final
netlist of r11 from a random start stopped at the same read.

The fix (``rtl/dhe_regs.sv``): a flop set by reset and cleared once the clear has ended holds the
handshake, so only the clear after a reset holds an access. With it every run of the bench passes,
and the read after ``rst_n`` still waits for the clear, as the ``resets`` run checks.

Layout
======

The layout was rebuilt from synthesis on the outline and grid of r11. Synthesis gives 89,989 cells
(SRAMs included) against 90,284. Global placement ends at -51.0 ps (TNS -128.7 ps) on placement
parasitics, where r11 ended at 0. After the clock trees the global route reads -0.3 ps before repair
and +130.3 ps after, and the extracted final database:

.. code-block:: text

   scene           setup    setup TNS       hold     hold TNS
   func_ss          71.5          0.0       17.5          0.0
   func_ff         330.7          0.0        7.3          0.0
   shift_ss       4136.5          0.0       17.5          0.0
   shift_ff       4411.3          0.0        7.3          0.0

Global routing ends with no overflow, and the router and the ECO stage with no marker. A second build
of the same commit in the same folder gave the same DEF and netlist byte for byte.

Project's checks
================

``make signoff-checks`` passed on the final design: outline, keep-out, SRAM orientations, pin sides,
utilization 53.3% of the core less the keep-out, SLVT 3.2% (3,318 of 104,909 cells), 24 chains of
866 or 867 flops with 8 lockup latches and their shift simulation, the four-state reset simulation,
BIST power against the workload, the IR drop and its bad case, the scan description and the BIST
procedures, alone and as a chain of sixteen, with and without a failing SRAM.

==========================================  ==============  ==============
IR solve                                    r11 VDD / VSS   r12 VDD / VSS
==========================================  ==============  ==============
Workload, specification's SRAM powers       1.29% / 1.40%   1.34% / 1.67%
BIST on all SRAMs, specification's powers   1.27% / 1.40%   1.32% / 1.68%
Workload, sign-off's SRAM powers            2.11% / 1.49%   2.17% / 1.72%
Sign-off                                    1.93% / 1.54%   2.05% / 1.69%
==========================================  ==============  ==============

The new placement moved the project's worst VSS point to the token buffer flops beside the keep-out's
south-west corner (99.1, 73.4 um), where the keep-out leaves no straps below M8. Sign-off's worst
points both lie in the histogram channel of the north-west corner.

Sign-off
========

A whole run with ``--record`` at 8 jobs on the bench of ``f2e56be`` (1 h 12 min) ended with
SIGNOFF PASS. A first start of it was killed by the kernel for want of memory after 18 minutes, while
two mutant draws and a DRC draw ran beside it; it was started again alone.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   SIGNOFF PASS dhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv`` (19 figures; ``power_mw`` is new in it).

==========================================  =====================  =====================
Sign-off figure                             r09                    r12
==========================================  =====================  =====================
Setup, func and bist at SS                  +84.5 ps               +63.5 ps
Hold, every mode at FF                      +7.0 ps                +7.3 ps
Clock slew at register pins, TT             42.5 ps                43.9 ps
Port skew, clk                              29.1 ps                36.4 ps (at most 58.8)
Slew, capacitance                           0.240 ns, 11.4 fF      0.219 ns, 14.2 fF
Cells, synthesized                          90,274                 89,979
Cells placed, taps and fillers aside        104,873                104,909
Wire length                                 879,589 um             862,369 um
Power, workload                             not judged             56.69 mW
IR drop, worst net                          not judged             2.05% (VDD)
Coverage, lines and branches                99.5%, 99.0%           99.5%, 99.2%
Mutants, default draw                       29 of 30, 19 of 20     29 of 30, 19 of 20
DRC                                         0 on 126 of 630        0 on 126 of 630
==========================================  =====================  =====================

The worst setup path is now ``scan_in[12]`` into the reset synchronizer's scan input at SS.

DRC on other windows
====================

Sign-off's DRC runs its deck on a draw of the die's windows, about 11 by 11 um each. Two other draws
ran on the r12 layout (``--only drc --seed S``, each with its own output folder):

============  =======  ============================  ==============  ===============
Draw          Windows  Near an M9 cut (within 8 um)  Judged markers  Stock markers
============  =======  ============================  ==============  ===============
default       126      21                            0               138,901
``--seed 3``  126      26                            0               142,112
``--seed 5``  126      21                            0               142,443
============  =======  ============================  ==============  ===============

Each window is judged with the deck's full rule set. The stock markers lie in 16 rules that the kit's
own blocks break too, which the check does not judge. The three draws share some windows: by the
centres of their cells they cover about 255 of the 630. The draws of seeds 3 and 5 took 78 and 68
minutes, each in a run of its own beside other work.

What was not checked
====================

The hand-off views (``make views``) were not rebuilt on this layout, so the integration notes' model
figures are still those of r09. The release run of 1.1 builds them.
