====================================================
r13: release 1.1, make signoff from a clean checkout
====================================================

Commit ``5c8523a``, RTL of ``c80b945``. A fresh clone of the repository, beside the locked limits and
with an empty build folder, ran ``make signoff`` to its end: the layout from synthesis, the
project's checks on the final design, the hand-off views with their checks, and the whole sign-off
run at 8 jobs. It ended with exit status 0 and **SIGNOFF PASS**. This run is release 1.1.

The release commit adds two bench tests to the layout of r12 (commit ``f2e56be``). Both come from
survivors of the seed 17 mutant draw in s03: the ``resets`` run now stops ``clk`` from ``cfg_ack``
until ten ``cfg_clk`` cycles after ``cfg_rst_n`` is released, and the ``bist`` run loads BIST_RUN
with 0 during March C- and with 1 in the next scan. Each was first shown to fail on a hand-made copy
of its mutant and to pass on the RTL, in Verilator and in the four-state simulator. Nothing else
changed between ``f2e56be`` and ``5c8523a`` besides documents and records.

Steps and times
===============

====================================================  ==========  ============
Step                                                  Ended       Wall time
====================================================  ==========  ============
Layout, synthesis to GDS and picture                  11:47       11 min 5 s
Project's checks (``make signoff-checks``)            11:55       7 min 38 s
Hand-off views and their checks (``make views``)      12:00       4 min 52 s
Whole sign-off run (``-j 8``)                         13:22       1 h 22 min
All of ``make signoff``                                           1 h 45 min 41 s
====================================================  ==========  ============

Beside the layout and the project's checks, sign-off's bench, gatesim and coverage checks ran once
at 4 jobs on the r12 build of the development folder, to see the new tests pass on both netlists
before the release run reached them (bench 17 of 17, gatesim 24 of 24, coverage passed). Nothing
else ran beside the release's own sign-off run.

Same layout as r12
==================

The routed DEF, the final netlist, the picture and the final timing report are byte for byte those
of r12. The GDS differs only in the time stamps of its records, and a structural comparison of the
two files finds no difference. The flow's timing of the final database:

.. code-block:: text

   scene           setup    setup TNS       hold     hold TNS
   func_ss          71.5          0.0       17.5          0.0
   func_ff         330.7          0.0        7.3          0.0
   shift_ss       4136.5          0.0       17.5          0.0
   shift_ff       4411.3          0.0        7.3          0.0

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 1733 s
   PASS  coverage     3 of 3 items passed, 1420 s
   PASS  gatesim      24 of 24 items passed, 3346 s
   PASS  power        5 of 5 items passed, 2827 s
   PASS  ir           2 of 2 items passed, 3816 s
   PASS  drc          3 of 3 items passed, 4320 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4729 s
   PASS  slack        78 of 78 items passed, 2080 s
   PASS  clocks       44 of 44 items passed, 4840 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against r12, which wrote the record, every check has the same status, and the record check now
passes as well (r12 wrote it and so had nothing to compare). Every figure of the report equals
r12's, except those of the bench's longest runs and its wall time, which the two new tests change:
the ``bist`` run takes 250,008 cycles (238,546 before) and the RTL simulation 13.3 s. Each of the 19
figures in ``runs/signoff.csv`` equals the release run's to the digits that the record keeps, so
the file stands as r12 wrote it.

==================================================  ==================================
Sign-off figure                                     r13, as in r12
==================================================  ==================================
Setup slack at SS, func and bist                    +63.5 ps
Hold slack at FF                                    +7.3 ps
Clock slew at TT                                    43.9 ps
Power, workload, SRAMs at the views plus entries    56.69 mW
IR drop, VDD                                        2.05% (12.9 mV, u_hist_ram0 clock buffer)
IR drop, VSS                                        1.69% (10.6 mV)
Mutants, default draw                               29 of 30 and 19 of 20
Coverage                                            99.56% lines, 99.26% branches
Cells                                               89,979 synthesized, 104,909 placed
==================================================  ==================================

Coverage reaches ``dhe_bist.sv:110`` for the first time: the pending edge of a request that rises
again while an aborted run winds down. The line was uncovered in r12.

Seed 17 draw
============

After the release run, ``signoff run --only mutants --seed 17 -j 8`` ran on the release commit in
the development folder (10 min). Both mutants that s03 listed as calling for a test are caught now:

.. code-block:: text

   20,all,caught,test=resets,"rtl/dhe_cfg_port.sv:73: the case match for 'if (acknowledge) begin'
      stuck at 1, in the logic of u_cfg_port.cfg_ack"
   105,control,caught,test=bist,"rtl/dhe_bist.sv:111: u_bist.request_pending stuck at 0 in
      'request_pending <= 1'b1;', in the logic of u_bist.request_pending"

=============  ===========================  ==================
Draw           All modules                  Control logic
=============  ===========================  ==================
s03, seed 17   27 of 30 (1 set aside)       16 of 20
r13, seed 17   28 of 30 (1 set aside)       17 of 20
=============  ===========================  ==================

The survivors left are those of s03 with their reasons there: ``dhe_canonical.sv:74``,
``dhe_clock_gate.sv:9``, ``dhe_sram_sp256x256.sv:31``, ``dhe_canonical.sv:300`` and
``dhe_sort_merge.sv:150``.

Project's checks
================

==================================================  ==================================
Project's check                                     r13, as in r12
==================================================  ==================================
Floorplan and scan targets                          26 passed, 53.3% utilization,
                                                    SLVT 3,318 of 104,909 cells
Scan shift and reset from X on the final netlist    24 of 24 chains, reset passes
IR drop, workload, VDD / VSS                        1.34% / 1.67% (8.4 / 10.5 mV)
IR drop, BIST on all SRAMs, VDD / VSS               1.32% / 1.68% (8.3 / 10.6 mV)
IR drop at sign-off's SRAM powers, VDD / VSS        2.17% / 1.72% (13.7 / 10.8 mV)
Power, workload / BIST, specification's SRAM power  50.4 / 44.3 mW
Scan description against the stitch                 24 of 24 chains
BIST procedure, one instance, good / failing SRAM   pass / pass
BIST procedure, chain of 16, one failing instance   pass (4,512 bits compared)
Timing models against the block, 8 of 8             worst 3.95 ps at SS, 3.52 ps at FF
==================================================  ==================================

Every check that the project writes failed its bad case in the same run. The timing models were
built and checked on this layout for the first time: r12 did not run ``make views``. They stay
within the 5 ps bar, and closer than r09's (4.58 ps at SS, 3.79 ps at FF). A ``make views`` on the
r12 build of the development folder, earlier the same day, read the same figures.

Power, IR drop and every timing figure through an SRAM rest on the typical-only SRAM views, so they
are estimates.

Release bars
============

``make signoff`` runs sign-off without ``--release``, so the report of the release run says
``release: false``. The release bars were applied in a second clean-checkout run of the same commit,
later the same day: a fresh checkout of ``5c8523a`` beside the locked limits, with an empty build
folder, ran the recipe of ``make signoff`` with one change, ``signoff run signoff/dhe.toml --release
-j 8`` in place of the plain run. It ended with exit status 0, **SIGNOFF PASS** and ``release: true``
in the report:

.. code-block:: text

   SIGNOFF PASS dhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================================================  ==========  ============
Step                                                  Ended       Wall time
====================================================  ==========  ============
Layout and project's checks                           14:11       21 min 52 s
Hand-off views and their checks                       14:15       4 min 28 s
Whole sign-off run, ``--release -j 8``                15:42       1 h 27 min
All                                                               1 h 53 min 26 s
====================================================  ==========  ============

A CI run of ``83155ed`` from a fresh clone ran beside the layout for its first 16 minutes, which
made the layout and the checks about 3 minutes slower; the sign-off run had the machine to itself.
The layout is that of the first run: the same timing of the final database (setup +71.5 ps, hold
+7.3 ps at FF), the same project's checks (IR drop 1.34% / 1.67%, 1.32% / 1.68% and 2.17% / 1.72%;
models within 3.95 ps at SS and 3.52 ps at FF). Every figure of the sign-off table of this record came out the
same: setup +63.481 ps, hold +7.284 ps, clock slew 43.865 ps, power 56.693 mW, IR drop 2.045% on
VDD, mutants 29 of 30 and 19 of 20 with the same two survivors, coverage 99.56% and 99.26%, and the
record check passed 21 of 21 against ``runs/signoff.csv``. Only the RTL simulation's wall time
differs (14.6 s against 13.3 s).
