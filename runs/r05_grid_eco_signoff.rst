==========================================================
r05: power grid for the bump plan, ECO stage, sign-off run
==========================================================

Commits ``59d8933`` to ``9dcf91e``: the crossing schemes and the power window in the sign-off
configuration, the stitch rule for synchronizer first stages, the new power grid, the ECO stage on
the routed database and the hand-off views. The whole flow ran again from synthesis (the SDC gained
a switch for the views, so synthesis counted as changed and gave the same netlist).

IR drop
=======

The r04 sign-off run read 15.7% on VDD and 21.3% on VSS against 2.4%:

.. code-block:: text

   fail drop/VDD: 15.731 % (at most 2.4), 99.1 mV at u_code_ram1.u_macro (327.345, 19.104)
   fail drop/VSS: 21.311 % (at most 2.4), 134 mV at u_hist_ram0.u_macro (16.113, 149.808)

The drop was high everywhere (28 mV on average for VDD), not only at the SRAMs. Each net has a bump
column every 100 um, so the current of the cells between two columns travels up to 50 um along M8,
whose 1.6 um straps every 21.6 um dropped about 15 mV over that distance alone. Each bump fed one
1.6 um M9 strap, which dropped as much again along its 50 um between bumps. The register files draw
about 6 mW each from 8.4 x 33.6 um at this load, and hung from one or two 0.12 um M5 straps.

We rebuilt the grid on a copy of the routed r04 database and solved it with the same feed points
and the r04 instance powers (our own estimate, 11 s a variant):

====================================================================  ========  ========
Grid                                                                  VDD       VSS
====================================================================  ========  ========
r04 grid (estimate; sign-off read 15.7% and 21.3%)                    17.8%     20.7%
M8 2.0 um pairs every 6 um, M9 2.0 um pairs every 6.67 um             4.2%      5.5%
and M5 to M7 straps over every SRAM, dense over the register files    3.0%      3.5%
the same with lighter straps over the token and workspace SRAMs       3.1%      4.0%
the chosen grid (medium over the SRAMs, dense over register files)    3.1%      3.8%
the densest grid (line 3, denser M6 and M7 in the core) with the      1.6%      1.7%
specification's SRAM powers alone
====================================================================  ========  ========

M8 and M9 cannot grow further: 2.0 um is their widest strap, and 1.0 um their spacing beside it.
The rest of the drop sits west of x = 70 um, between the two register files and the two token SRAMs
there and the VSS column at x = 75 um. Denser M6 and M7 straps in the core moved it by 0.1 point.

The sign-off load is heavier than the specification's: the check adds ``power.macro_mw`` (4 mW for
each 256x256 SRAM, 1.5 mW for the others) to each SRAM's own Liberty power, which the SRAM views
give as 1.345 pJ on each clock edge (2.3 to 4.7 mW each at 850 MHz). It so loads 58 mW of SRAM
power where the specification assumes 25 mW.

ECO stage
=========

Detailed routing left the design with hold 9.4 ps short at SS on the flow's own extraction, which
global routing had seen as met. The new stage ``flow/eco.tcl`` extracts the routed wires, repairs
slew, capacitance and hold on them, lets only new and resized cells move, and routes the touched
nets again:

.. code-block:: text

   Routed func_ss    setup     58.5 ps  hold     -9.4 ps
   Routed func_ff    setup    319.6 ps  hold     -1.5 ps
   [INFO RSZ-0032] Inserted 264 hold buffers.
   ECO: 625 nets to route again
   Markers left after the clean-up: 0
   Repaired func_ss    setup     58.3 ps  hold     14.5 ps
   Repaired func_ff    setup    319.6 ps  hold      7.2 ps

Whole sign-off run
==================

``signoff run signoff/dhe.toml -j 4`` on the r05 database, 2 h 32 min:

===========  ========  =============================================================================
Check        Verdict   Figures and failing items
===========  ========  =============================================================================
lock         PASS
design       PASS      14 of 14
size         PASS      90,410 cells synthesized (limit 100,000)
placement    PASS      4 of 4
structure    PASS      7 of 7; six lockup latches and the eight reserved token bits listed
grid         PASS      7 of 7
crossings    PASS      16 of 16 in func, bist and capture; ``trst_n`` taken on its reason
lvs          PASS      7 of 7 (no device extraction on ASAP7)
bench        PASS      16 of 16; 1.0 token a cycle, header 1,573 cycles
equiv        PASS      6 of 6; 75 of 64,470 points rest on random cycles
coverage     PASS      3 of 3
macros       PASS      15 of 15
parasitics   PASS      3 of 3
slack        PASS      78 of 78; setup +47 ps, hold +7.3 ps
corners      PASS      17 of 17
power        PASS      74.9 mW with the SRAMs' Liberty power and ``power.macro_mw`` (estimate)
routing      PASS      5 of 5
rtl          PASS      7 of 7
sdc          PASS      40 of 40
constrained  PASS      33 of 33
exceptions   PASS      3 of 3
drc          PASS      3 of 3, on 116 of 578 windows
mutants      PASS      2 of 2; survivors 26 and 110, as in s02
electrical   FAIL      44 pins of the ``test_mode`` fan-out over 320 ps, worst 365 ps
ir           FAIL      VDD 2.70%, VSS 4.04% (at most 2.4%)
clocks       FAIL      register clock pins up to 81.4 ps at TT (at most 60); 11,652 of 20,821 over
gatesim      FAIL      the bist run on both netlists: no injected fault was seen
record       ERROR     no ``runs/signoff.csv`` yet
===========  ========  =============================================================================

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 7829 s
           fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 4 errors, after: ERROR at
           123930.130 ns: stuck-at-1 in u_token_ram1: BIST_STATUS state 100 fail 0 done 1111111111 fail
           0000000000 addresses 00000000000000000000, expected 100 1 1111111111 0000000010 00000000000000005b00
   FAIL  clocks       40 of 44 items passed, 7889 s
           fail slew/func/TT: 81.376 ps (at most 60), u_token_ram2.func_read_data[161]$_DFFE_PP_/CLK;
           11652 of 20821 pins over

**Causes and fixes.** The slow pins were the ``test_mode`` fan-out, constant under every mode's case
analysis and so passed over by the flow's repair; the flow's extraction also had no via resistance
(r06). The clock leaves carried up to 64 sinks, with wires estimated on M5 and routed lower (r08).
The bench's fault injection matched the SRAM model by its RTL path, and the netlists name the macro
by one escaped identifier, so no fault was injected at gate level and BIST rightly reported no
failure; the fault package now matches netlist names too. The IR drop is discussed above: at the
specification's SRAM powers the project's own check passes from r07 on.
