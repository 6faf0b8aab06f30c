=====================================================================
r16: release 1.3, revision 2 with five RTL mends, laid out from RTL
=====================================================================

Release 1.2 left five faults in revision 2's RTL: the register counters lost the event of the cycle
in which a BIST encoder reset acts, a short block's tokens could wait 47 to 132 cycles after its
header for the code tables, an access issued after ``cfg_rst_n`` with ``clk`` stopped could take the
acknowledge of the access before it, a read in flight when ``rst_n`` fell returned 0, and a
one-cycle internal reset during March C- left the SRAMs on the BIST side with the histogram clear
hung. Each mend changes RTL, so the layout had to change too. Revision 2 was laid out anew from
``rtl/`` rather than making a second ECO on release 1.2's layout: the flow reaches GDS in about ten
minutes, keeps the outline, pins, power grid and bumps, and leaves no stack of patches. The flow
gained a stage that places the spare cells after the first global placement, where release 1.2 had
them from its ECO.

Mends and their tests
=====================

Every test is part of the bench's twelve runs, and each was run on the RTL before its mend, where
it failed, and after it, where it passed (RTL simulation, Verilator).

=====================================  ================================  =========================================
Mend                                   Test (run)                        Before the mend
=====================================  ================================  =========================================
Register events from flops that only   counters against the ports'       TOKENS_IN ``18a0`` for ``18a1`` tokens,
``rst`` clears                         counts across an encoder reset    STALL_CYCLES ``305`` for ``306``, BYTES_OUT
                                       (bist)                            ``a08`` for ``a10``
Header's last chunk waits for the      late_tables, tokens after each    block 2 of 1,568 tokens took 905 cycles
block's code tables                    header at two a cycle             from its header's beat, 120 over two a
                                       (short_blocks)                    cycle
Acknowledge synchronizer kept over     cfg_rst_n with clk stopped at     ``cfg_ack`` rose while ``clk`` was stopped,
``cfg_rst_n``                          cfg_ack (resets)                  SCRATCH read the older value, ID read 0
Clk-side busy level synchronized to    the same with clk stopped 0 to    with only the mend above: clk stopped 7
the front end                          12 cycles after cfg_req (resets)  or 8 cycles after cfg_req left SCRATCH at
                                                                         the older value and ID read 0
Read data register without reset       ID read with rst_n falling 0 to   16 of 40 reads returned 0
                                       39 cycles after cfg_req
                                       (registers)
One-cycle rst returns the BIST select  rst_n low over one clk edge       ``s_axis_tready`` still low 160 cycles
with the full enable hold              during March C- (bist)            later, no ``cfg_ack`` within 12 cycles
=====================================  ================================  =========================================

The first register-port mend alone closed the case with ``clk`` stopped at the acknowledge, but not
with ``clk`` stopped in the cycle in which the clk side performs the access, before it raises its
acknowledge. The busy level closes that: it rises when the clk side starts an access and falls with
its acknowledge, and the front end starts no request while it is high. It is a new crossing, listed
beside the handshake's in ``signoff/dhe.toml``.

Holding the whole header until the tables are written also removed the pause, but on 200 pairs of
streams it delayed the paused blocks' tokens by 16 to 123 cycles. Holding only the last chunk starts
them one cycle later than before, and the header's last bit leaves up to 122 cycles later on those
blocks, within the header rule. The workload figures are unchanged (1.0 token a cycle, worst header
1,573 cycles), and the workload and short_blocks runs pass at every SORT_WIDTH from 6 to 12 with
the same figures before and after the mend (worst header 1,596 cycles at width 7).

Trial of the flow
=================

Before the mends were ready, revision 2's unmended RTL ran through the flow with the spare stage
(development folder, not recorded): 957 spares in 87 clusters, 24 chains of 873 or 874 flops, and
the project's checks and sign-off's structure, placement, equiv, crossings, electrical, slack
(+174.7 ps at SS, hold +7.6 ps at FF) and clocks passed.

Steps and times
===============

A fresh clone beside the locked limits, with an empty build folder, ran ``make layout`` from commit
``5f87231`` (the mended RTL). The bench's tests were committed next, in ``f99336a``, which changes
only ``tb/``, ``model/`` and ``tests/cases/``; the clone took it with ``git pull``, and no layout
stage ran again, since each stage counts its inputs by content. The project's checks, the views and
the whole sign-off run then ran on ``f99336a``, the checks and views beside the first half hour of
the sign-off run. Beside the layout and the start of the sign-off run, bench builds and runs of the
development folder took up to four cores.

==========================================================  ==========  ==============
Step                                                        Ended       Wall time
==========================================================  ==========  ==============
Layout, synthesis to GDS and picture (``make layout``)      03:14       14 min
Project's checks (``make signoff-checks``)                  03:53       11 min 29 s
Hand-off views and their checks (``make views``)            03:59       6 min 0 s
Whole sign-off run, ``--record -j 8``                       05:14       1 h 33 min 8 s
==========================================================  ==========  ==============

The layout of the clean checkout is byte for byte that of the development folder (routed DEF
``1b57cc4a...``). The development folder also ran the BIST power comparison
(``make check-bist-power``), which ``make signoff`` does not: BIST draws 44.47 mW against the
workload's 50.52 mW.

Sign-off
========

.. code-block:: text

   PASS  slack        78 of 78 items passed, 3032 s
   PASS  clocks       44 of 44 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 4174 s
   PASS  ir           2 of 2 items passed, 4537 s
   PASS  drc          3 of 3 items passed, 4756 s
   figures: setup_slack_ns=0.110188 hold_slack_ns=0.007966 power_mw=56.8064 ir_drop_pct=1.8413
   SIGNOFF PASS dhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote 21 ``dhe`` rows of ``runs/signoff.csv`` in place of release 1.1's (it adds the
figures of the run at a BLOCK_LIMIT of 512); the ``dhe-eco`` rows of release 1.2 stay. Its
``record`` check had nothing to judge, since a ``--record`` run writes the rows, and no later run has
been held to them yet. Mutant survivors of the default draw, both in the SRAM wrappers: survivor 26,
``u_hist_ram0.read_issued`` stuck at 0 in the bypass data, and survivor 110, ``~macro_hold`` stuck
at 1 in ``u_work_ram1``'s enable. The report says ``release: false``.

Results
=======

=========================================  ====================  ======================================
Figure                                     Release 1.2 (r15)     Release 1.3 (r16)
=========================================  ====================  ======================================
Setup at SS (sign-off)                     +52.4 ps              +110.2 ps
Setup at SS (flow, extracted)              +26.9 ps              +101.4 ps
Hold at FF (sign-off)                      +7.28 ps              +7.97 ps
Clock slew at TT                           46.9 ps               41.0 ps
Synthesized / placed cells                 90,235 / 106,440      90,285 / 105,122
Spare cells                                1,056 in 96 clusters  968 in 88 clusters, 19.9 um grid
Scan chains                                866 to 883 flops, 8   873 or 874 flops, 6 lockup latches
                                           lockup latches
Utilization (own check)                    53.6%                 53.4%
Power, workload                            56.89 mW              56.81 mW
IR drop, sign-off (VDD / VSS)              2.05% / 1.69%         1.84% / 1.75%
IR drop, own, BIST (VSS / VDD)             1.69% / 1.32%         1.55% / 1.08%
BIST against workload power                44.42 / 50.60 mW      44.47 / 50.52 mW
Timing models against the block (SS / FF)  3.96 / 3.53 ps        4.73 / 3.99 ps
Coverage, lines / branches                 99.56% / 99.26%       99.57% / 99.27%
Mutants, default draw                      29 of 30, 19 of 20    29 of 30, 19 of 20
=========================================  ====================  ======================================

The flow's setup slack comes out 6 ps below sign-off's, where the ECO of release 1.2 read
25 ps below. The worst IR drop is now at ``u_hist_ram0``'s clock buffer on VDD. Every figure through an
SRAM rests on the typical-only SRAM views and is an estimate.

Not run
=======

No DRC draw other than sign-off's default (126 of 630 windows), no run with the release bars, no
mutant draw other than the default and no CI run of the release commits. The stricter ``clk`` stop
sweep of the ``resets`` run that follows the release commit ran on the mended RTL in RTL simulation
(all twelve runs pass, sign-off's design and bench pass) and failed on the RTL before the busy
mend, at the stop in the clk side's perform cycle, and before all the register-port mends, at every
stop from 3 to 26; it did not run in this sign-off.
