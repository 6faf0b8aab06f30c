==========================================================
r15: release 1.2, make signoff of both configurations
==========================================================

Commit ``2290c9b``. A fresh clone of the repository, beside the locked limits and with an empty build
folder, ran ``make signoff`` to its end: release 1.1's layout from synthesis, revision 2's ECO on it,
the frozen exceptions held to the change list, the project's checks and the hand-off views on the
ECO layout with the patched sources, and a whole sign-off run of each configuration at 8 jobs. Both
ended **SIGNOFF PASS**, and ``make`` exited 0. This run is release 1.2.

Beside it ran, in the development folder, the mutant draws of seeds 7 and 13 of r14 (4 jobs, from
22:39 to 23:00, so the second overlapped the first three minutes of the ``dhe`` sign-off run), a run
of ``make ci-eco`` (49 s) and a timing report of the r14 database (2 threads, 2 minutes). Nothing ran
beside the rest of the two sign-off runs.

Steps and times
===============

==========================================================  ==========  ==============
Step                                                        Ended       Wall time
==========================================================  ==========  ==============
Release 1.1's layout, synthesis to GDS and picture          22:40       5 min 46 s
Revision 2: patches, synthesis, cone transfer and proof     22:44       3 min 26 s
ECO stages to GDS and picture                               22:51       7 min 1 s
Project's checks on the ECO layout (``make eco-checks``)    22:54       about 3 min
Hand-off views on the ECO layout and revision 1's views
against it (``make eco-views``)                             22:57       about 3 min
Whole sign-off run, ``signoff/dhe.toml``                    23:35       37 min 30 s
Whole sign-off run, ``signoff/dhe_eco.toml``                00:16       41 min 33 s
All of ``make signoff``                                                 1 h 41 min 47 s
==========================================================  ==========  ==============

Same layouts as before
======================

Release 1.1's routed DEF and final netlist are byte for byte those of r13 and r14 (sha256
``2d6e3a80...`` and ``3558f60b...``), and the ECO's routed DEF and final netlist are byte for byte
those of r14 (``e18f0426...`` and ``d6cf0a47...``).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS dhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s

   SIGNOFF PASS dhe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 251 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s

Each configuration's record check compares with its own rows of ``runs/signoff.csv`` (``dhe`` from
r12, ``dhe-eco`` from r14). Every figure of the ``dhe-eco`` report equals r14's, 186 in all, except
the RTL simulation's wall time (10.8 s against 14.8 s, with the machine to itself); among them
setup +52.4 ps at SS, hold +7.28 ps at FF, 1,801 cells added, 270 removed, 30 resized, 0 moved and
3,501 nets rerouted, power 56.89 mW, IR drop 2.05% (VDD) and 1.69% (VSS), mutants 29 of 30 and 19
of 20, coverage 99.56% and 99.26%. The ``dhe`` run passed its record of release 1.1.

Both reports say ``release: false``, since ``make signoff`` runs without ``--release``. The release
bars were applied in a second run (below).

Project's checks
================

Every line that the project's checks and views print on the ECO layout equals r14's, the bad cases
included: floorplan and scan targets (26 passed, 53.6%), 24 chains of 866 to 883 flops in the shift
simulation and in the scan description, reset from X, IR drop of both loads and at sign-off's SRAM
powers, BIST power 44.42 mW against the workload's 50.60 mW, both BIST procedures and the chain of
sixteen, the timing models (3.96 ps at SS, 3.53 ps at FF), the BSDL and STIL readers (IDCODE
``2DE50001``), and revision 1's BSDL and procedure failing against the ECO on the IDCODE alone.

Release bars
============

A second fresh clone of ``2290c9b``, beside the locked limits and with an empty build folder, ran the
recipe of ``make signoff`` with ``--release`` on both sign-off runs: ``make layout eco-layout``, then
``make eco-frozen-except eco-checks eco-views``, then ``signoff run signoff/dhe.toml --release -j 8``
and ``signoff run signoff/dhe_eco.toml --release -j 8``. It started at 00:37 and ended at 02:23
(1 h 45 min 39 s: layouts, checks and views 23 min 46 s, the two sign-off runs 40 min 26 s and
41 min 27 s), alone on the machine but for the writing of records.

.. code-block:: text

   SIGNOFF PASS dhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dhe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``release: true`` with no check left out. Every figure of both reports equals the
first run's (175 in the ``dhe`` report, 186 in the ``dhe-eco`` report), except the RTL simulation's
wall time (7.2 s against 6.7 s, and 12.4 s against 10.8 s).
