=====================================
r02: placement at sort width 6
=====================================

The RTL of commit ``b589c41`` (sort width 6) went through synthesis, floorplan, scan flop swap, power
grid and global placement with ``make ci-flow`` (1 min 41 s at eight threads once synthesis is done).

.. image:: dhe_placed.png
   :width: 600

==============================  =======================================
Figure                          Value
==============================  =======================================
Synthesized cells               90,446 (20,815 registers, 26,642 um2)
Placed standard cells           96,457, plus 6,603 taps and 10 SRAMs
Scan flops                      20,789, unstitched
Core                            328.9 x 164.4 um, derived from the area
Utilization                     54.4% of the core less the keep-out
SLVT share                      1.5% of the cells
WNS func / bist                 +27.0 / +27.0 ps, no failing endpoint
==============================  =======================================

The worst paths are short of margin rather than failing:

.. code-block:: text

   WNS 27.0 ps, TNS 0.0 ps, endpoints within 118 ps of failing: 153
   u_regs                   27.0  u_packer.output_stall -> u_regs.stall_cycles[31]
   u_lane1                  34.0  u_lane1.token[18] -> u_lane1.distance_code_1[11]
   u_header.u_sorter.u_gather 41.8  u_bist.encoder_reset -> u_gather.total[2]
   u_header.u_tree_builder  49.6  arrival_valid[0] -> leaf_before_second_node

The BIST unit's encoder reset starts the worst path of six units, because it fans out to every
synchronous reset of the datapath. It is the first candidate for a register copy per unit once the
clock tree and hold repair show their cost.

The equivalence proof of the placed netlist against the RTL passed (41 s), and the early sign-off run
on the placed DEF passed lock, placement, sdc, constrained and exceptions (27 min at four jobs).

Not checked in this run: clock trees, hold, the fast corner, routing, IR drop and the scan chains.
