=====================================================================
r17: release 1.3 under the release bars, held to its record
=====================================================================

Release 1.3 (r16) was signed off by a run with ``--record``, which writes the figures and so has no
record to judge, and without the release bars. This run takes the same layout through the whole
sign-off with ``--release`` and without ``--record``, so that the ``record`` check holds it to the
rows that r16 wrote. It also ran six more DRC draws on the layout.

Commit and inputs
=================

A fresh clone of ``ab6d11c`` beside the locked limits, with an empty build folder. Between the
release commit ``f99336a`` and ``ab6d11c``, no file of the RTL, constraints or layout scripts
changed. The bench's ``resets`` run has the stricter sweep of ``clk`` stops (commit ``d98cba1``),
which r16 did not run, and release 1.2's configuration ``signoff/dhe_eco.toml`` has new text in two
crossing reasons; the rest is documents and records.

Steps and times
===============

==========================================================  ==========  ==============
Step                                                        Ended       Wall time
==========================================================  ==========  ==============
Layout, synthesis to GDS and picture (``make layout``)      06:38       14 min 31 s
Project's checks (``make signoff-checks``)                  07:00       8 min 24 s
Hand-off views and their checks (``make views``)            07:05       4 min 59 s
DRC, ``--only drc --seed 3 -j 3``                           07:31       50 min 7 s
DRC, ``--only drc --seed 5 -j 3``                           07:31       50 min 8 s
DRC, seeds 7, 11, 13 and 17, ``-j 3`` each, side by side     09:58       41 to 43 min
Whole sign-off run, ``--release -j 8``                      08:34       1 h 15 min 20 s
==========================================================  ==========  ==============

The draws of seeds 3 and 5 ran beside the checks and views and the first twelve minutes of the
sign-off run; the other four ran after it.
The first try of the checks and views ran the two ``make`` targets side by side in the same build
folder; both rebuilt the power and IR runs at once, and ``make views`` failed when its IR report read
``build/bist_power/workload/ir_signoff/log.txt`` before the checks' run had written it ("no total
power of VDD"). The power, checks, hand-off and views folders were removed and the two targets run
one after the other, as ``make signoff`` runs them; the times above are those of the second try.

The layout equals release 1.3's of r16: routed DEF and final netlist byte for byte (DEF
``1b57cc4a...``), the layout picture byte for byte (``r16_routed.png``), and the GDS with no
difference in KLayout's layout comparison (its bytes differ in the records' time stamps).

Sign-off
========

.. code-block:: text

   PASS  bench        17 of 17 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 3312 s
   PASS  drc          3 of 3 items passed, 4015 s
   PASS  mutants      2 of 2 items passed, 4412 s
   PASS  clocks       44 of 44 items passed, 4433 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``release: true``, with no check left out. Each of its 147 figures equals r16's,
except the RTL simulation's wall time (32.7 s against 37.4 s): setup +110.2 ps at SS, hold +7.97 ps
at FF, power 56.81 mW, IR drop 1.84%, clock slew 41.0 ps, mutants 29 of 30 and 19 of 20 with the
same two survivors (26 and 110, as in r16). Every check has r16's status, except ``record``, which
had nothing to judge in r16 and passes its 23 items here. The figures through an SRAM rest on the
typical-only SRAM views and are estimates.

DRC draws
=========

=============  =======  ======================  =======
Draw           Windows  Markers of stock rules  Verdict
=============  =======  ======================  =======
default        126      139,640 in 14 rules     PASS
``--seed 3``   126      140,728 in 16 rules     PASS
``--seed 5``   126      140,332 in 15 rules     PASS
``--seed 7``   126      137,743 in 16 rules     PASS
``--seed 11``  126      143,027 in 14 rules     PASS
``--seed 13``  126      135,570 in 14 rules     PASS
``--seed 17``  126      135,134 in 14 rules     PASS
=============  =======  ======================  =======

Sign-off does not judge the markers of rules that stock blocks break too. By
``eco/drc_windows.py`` (called with the final DEF as both layouts, so only its count of the draws'
windows means anything), seeds 3 and 5 together cover 203 of the die's 630 windows, and seeds 3, 5,
7, 11 and 13 together 312. The script stops on the default draw (its window 120) and on seed 17 (its
window 123): for those windows no grid square holds most of the small shapes, so neither was counted
in the union. The 318 windows outside the five counted draws are unchecked except where the default
draw or seed 17 fell on them.

Project's checks and views
==========================

Every figure that the checks and views print equals r16's: floorplan and scan targets (26 passed,
utilization 53.4%, SLVT 1.6%), 24 chains of 873 or 874 flops with 6 lockup latches in the shift
simulation and in the scan description, reset from X, IR drop of the workload (1.09% VDD, 1.53% VSS),
of BIST (1.08%, 1.55%) and at sign-off's SRAM powers (1.92%, 1.62%), the bad case of each check
failing, the BIST procedures and the chain of sixteen, the timing models (4.73 ps at SS, 3.99 ps at
FF) and the BSDL and STIL readers (IDCODE ``2DE50001``).

Not run
=======

No CI run from this clone; no mutant draw other than the default; the BIST power comparison
(``make check-bist-power``), which ``make signoff`` does not run.
