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
