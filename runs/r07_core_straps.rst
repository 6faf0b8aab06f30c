==========================================
r07 and r08: core straps and clock leaves
==========================================

Both runs share the build folder of r06 and rerun the flow from the stage that changed.

r07: M6 and M7 straps (commit ``40a3e96``)
==========================================

r06 left both loads at 2.57% of VSS drop at the specification's SRAM powers. The worst spots were
single clock buffers: between the two histogram register files at the top edge, and beside the clock
root at (176, 97). There the core had an M6 strap pair every 10.8 um and an M7 pair every 21.6 um,
so the rails of a narrow channel were far from M8. An estimate on the r05 layout, calibrated
against the project's check (1.87% and 2.28% for 1.88% and 2.28%), compared:

==========================================  =======  =======
Core straps                                 VDD      VSS
==========================================  =======  =======
M6 every 10.8 um, M7 every 21.6 um (r06)    1.87%    2.28%
M6 0.544 um every 5.4 um                    1.77%    2.07%
M7 0.544 um every 10.8 um                   1.80%    1.93%
both                                        1.74%    1.76%
both, with M5 every 5.4 um                  1.22%    1.93%
==========================================  =======  =======

We took both. They hold 20% of M6 and 10% of M7, and global routing stayed free of overflow (M6 at
20% use, M7 at 12%), though setup before repair read -256 ps at global route against -41 ps.

======================================  ==============  ==============
r07 (project's checks)                  Workload        BIST
======================================  ==============  ==============
Power, views' SRAM power                49.6 mW         43.8 mW
IR drop VDD                             1.65%           1.68%
IR drop VSS                             1.80%           1.83%
======================================  ==============  ==============

r08: clock leaves (commit ``227bde0``)
======================================

The r05 sign-off read register clock pins at up to 81.4 ps at TT against 60 ps. A count on r07 with
extracted wires gave 80 to 120 ps at SS and 50 to 97 ps at TT, the worst on the register files'
clock pins behind their BUFx4. The tree builder had filled clusters up to 64 sinks and estimated
their wires on M5, while the leaves are routed on M2 and M3. The leaves are now held to 60 ps at SS
in clusters of at most 20 sinks within 25 um, and each SRAM clock buffer is a BUFx12f:

=============================================  =============  =============
Flow figures                                   r07            r08
=============================================  =============  =============
Worst register clock pin at TT (extracted)     97 ps          45.7 ps
Clock pins over 60 ps at TT                    8,579          0
clk spread over all registers at SS            146 ps (r06)   98.6 ps
Setup at SS, func (extracted)                  +77.4 ps       +117.3 ps
Hold at FF (extracted)                         +6.5 ps        +5.8 ps
Workload power, views' SRAM power              49.6 mW        50.3 mW
BIST power, views' SRAM power                  43.8 mW        44.3 mW
IR drop VDD / VSS, workload                    1.65 / 1.80%   2.03 / 2.04%
IR drop VDD / VSS, BIST                        1.68 / 1.83%   2.01 / 1.99%
=============================================  =============  =============

The smaller clusters added clock buffers, so the clock power and with it the drop rose again, with a
third of the margin left. The IR figures are the project's check at the specification's SRAM powers.

Whole sign-off run on r08
=========================

``signoff run signoff/dhe.toml -j 4 --record -D flow=build/flow_r06`` on the r08 layout. The
``rtl`` proof had not ended when the work stopped at 2 h 20 min, so the run wrote no
``runs/signoff.csv``; ``rtl`` passed 7 of 7 on r05, whose RTL differs only in the BIST write value.

===========  ========  =============================================================================
Check        Verdict   Figures and failing items
===========  ========  =============================================================================
lock         PASS
design       PASS      14 of 14
size         PASS      2 of 2
placement    PASS      4 of 4
structure    PASS      7 of 7
grid         PASS      7 of 7
lvs          PASS      7 of 7
equiv        PASS      6 of 6
crossings    PASS      16 of 16
macros       PASS      15 of 15
coverage     PASS      3 of 3
bench        PASS      16 of 16
power        PASS      5 of 5
parasitics   PASS      3 of 3
electrical   PASS      25 of 25 (44 pins over on r05)
slack        PASS      78 of 78
corners      PASS      17 of 17
gatesim      PASS      22 of 22 (the bist run failed on both netlists on r05)
routing      PASS      5 of 5
exceptions   PASS      3 of 3
constrained  PASS      33 of 33
clocks       PASS      44 of 44 (81.4 ps at TT on r05)
sdc          PASS      40 of 40
drc          PASS      3 of 3
mutants      PASS      2 of 2
ir           FAIL      VDD 2.87%, VSS 4.04% (at most 2.4%), both at the histogram SRAM clock buffer
                       between the two register files at the top edge
===========  ========  =============================================================================

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3649 s
           fail drop/VDD: 2.8697 % (at most 2.4), 18.1 mV at u_hist_ram1_u_macro_clock_buffer (28.782, 164.97)
           fail drop/VSS: 4.039 % (at most 2.4), 25.4 mV at u_hist_ram1_u_macro_clock_buffer (28.782, 164.7)

The IR check loads the SRAMs with their views' clock-pin power plus ``power.macro_mw``, 58 mW of SRAM
power where the specification assumes 25 mW, so the limit misstates the specification; the
project's check at the specification's SRAM powers reads 2.04% at most on r08. The worst spot moved
to the BUFx12f that now clocks a histogram register file, in the narrow channel at the top edge.
