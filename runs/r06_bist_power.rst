===================================================
r06: BIST write data, via resistance, ECO markers
===================================================

Commits ``13818cd`` to ``e36e076``, the whole flow from synthesis in a second build folder while
sign-off judged r05.

BIST power
==========

The new power check simulates the final netlist through the workload and through BIST, and takes
power over the workload's full-rate intake and over the cycles in which all ten SRAMs run March C-.
On the r05 design BIST drew more than the workload, and its IR drop at the specification's SRAM
powers was over the limit:

.. code-block:: text

   FAIL  BIST draws 53.197 mW against the workload's 49.920 mW, ratio 1.066
   bist  FAIL  VDD: 12 bumps, worst drop 16.5 mV, 2.61% of 0.63 V (at most 2.4%)
   bist  FAIL  VSS: 9 bumps, worst drop 21.3 mV, 3.37% of 0.63 V (at most 2.4%)

The difference was all in the standard cells (19.8 mW against 16.6 mW). The collars loaded a write
value into their 1,408 request flops in every cycle, and the value alternated between reads and
writes, so the flops, their fan-out trees and the SRAM data pins toggled in every cycle. The write
value now follows the March element (commit ``13818cd``), which changes it only between elements.

============================  ==============  ==============
r06 (commit ``e36e076``)      Workload        BIST
============================  ==============  ==============
Power, views' SRAM power      49.8 mW         44.0 mW
Standard cells                16.5 mW         10.6 mW
IR drop VDD                   2.37%           2.11%
IR drop VSS                   2.57%           2.58%
============================  ==============  ==============

BIST now draws less than the workload, but both loads are over the limit on VSS by a small margin.
The workload read 2.28% on the r05 layout with the same power: the worst spots are single clock
buffers between the histogram register files at the top edge and near the clock root, where the
core straps are sparse, so the figure moves with placement.

Slew on constant nets
=====================

Sign-off read 44 pins over the 320 ps limit on r05, all on the ``test_mode`` fan-out:

.. code-block:: text

   fail slew/func/SS: 44 pins over; worst rebuffer1592/A 0.3653 ns (at most 0.32)

Every mode's case analysis holds ``test_mode`` constant, so the flow's repair passed over the net
(its timer gave 19.7 ps at that pin) while sign-off holds constant nets to the limit as well. The
ECO stage now lifts the case analysis of ``test_mode``, ``scan_en`` and the BIST select once hold is
repaired, and meets slew and capacitance again (26 violations repaired on r06). The flow's
extraction also had no via resistance, since the technology LEF gives none; it now sets the kit's
cut resistances first, as sign-off's extraction does.

The ECO's detailed routing left one cut-spacing marker on V5. The stage now takes up the wires of
marked nets and routes them again, up to three rounds, and fails if a marker is left:

.. code-block:: text

   Markers left after the clean-up: 1
   ECO: round 1 routes 1 marked nets again: _005309_

The router's own check then found no violation.

Figures
=======

==============================================  =================================
Setup at SS, func and bist (flow, extracted)    +105.6 ps
Hold at FF, all modes (flow, extracted)         +5.6 ps
Cells                                           90,284 synthesized, 104,791 routed
Scan                                            24 chains of 866 or 867 flops
==============================================  =================================

Not run on r06: the sign-off command (the r07 grid followed at once).
