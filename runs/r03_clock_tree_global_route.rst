============================================
r03: scan chains, clock trees, global route
============================================

The placement of r02 (RTL of commit ``f66fe87``) was stitched, given its clock trees and repaired,
then routed globally, with the stages of commit ``42e6b3c``.

**Scan.** 24 chains of 866 or 867 flops (20,789 in all) in placement order, with 8 DLLx1 lockup
latches where a chain changes clock. The scan shift simulation saw every chain shift its listed
length with the listed inversion, and the four-state reset simulation found no control output
unknown after reset.

**Clock trees.** M5 wires and BUFx4 to BUFx12 buffers, skew bounded at 30 ps. The tree builder
reported clk at 204 to 222 ps of latency with 18 ps of skew over its own sinks, but also that clk
reaches the header path's clock gate 180 ps before its last register. The project's clock report, over every
register clock pin in the functional mode:

.. code-block:: text

   clock    corner sinks       count       min      mean       max      skew
   clk      ss     registers   20608     335.2     389.8     489.9     154.6
   cfg_clk  ss     registers      81      68.4      75.6      82.9      14.5
   tck      ss     registers     134     172.6     187.6     202.4      29.8
   clk      ff     registers   20608     185.4     208.5     267.8      82.3

The 155 ps spread of clk comes from the gated branch of the header builder, which the tree builder
does not balance against the free branches. Sign-off's port-register skew rule (5% of the period or
30 ps of the mean) looks only at registers on port paths, which sit in the ingest, packer, register
port and TAP, outside the gated header path, so the tree is kept as it is until sign-off reads it.

**Repair.** After the tree, 282 and then 4,795 hold buffers with the four modes at SS and FF
loaded, and 1,181 setup buffers:

.. code-block:: text

   Timing func_ss    setup     61.7 ps  hold     13.8 ps
   Timing shift_ss   setup   4193.6 ps  hold     13.8 ps
   Timing func_ff    setup    277.1 ps  hold      5.2 ps
   Timing capture_ff setup   4396.4 ps  hold      5.2 ps

**Global route** on M2 to M7, with 2,337 more hold buffers on its parasitics:

.. code-block:: text

   Overflow of the first routes: 15498 tracks on 10169 gcell edges
   Overflow: 5 tracks on 5 gcell edges
   Repaired func_ss    setup     96.4 ps  TNS        0.0 ps  hold     12.9 ps
   Repaired func_ff    setup    317.8 ps  TNS        0.0 ps  hold      5.1 ps

Five edges short of a track leave the router little to do, and setup holds 96 ps at SS, so detailed
routing was started on this database. Not yet checked: detailed routing, DRC, LVS, IR drop and
sign-off timing on extracted parasitics.
