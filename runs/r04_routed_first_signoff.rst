================================================
r04: detailed routing and the first sign-off run
================================================

The stages after global routing (commit ``42e6b3c`` and later) ran for the first time: detailed
routing, the final database with its DEF and netlist, the GDS merge and a picture. The router's own
check on the routed database reports no violation:

.. code-block:: text

   Markers left after the clean-up: 0

The GDS (``build/flow/final/dhe.gds``) was merged from an earlier routing of the same flow:

.. code-block:: text

   note: fakeregfile_128x64 has no layout and stays an empty cell
   note: fakeram7_256x256 has no layout and stays an empty cell
   note: fakeram_256x64 has no layout and stays an empty cell
   wrote build/flow/final/dhe.gds: 291 cells, 0 errors

A first whole ``signoff run signoff/dhe.toml`` was started on that final database and GDS. It had
not ended when this record was written. The checks that had ended:

.. code-block:: text

   PASS  lock, placement, size, design, grid, lvs (7 of 7), equiv (6 of 6), bench (16 of 16),
         coverage, macros, parasitics, slack (78 of 78), corners, power
   FAIL  structure    6 of 7  unread inputs s_axis_tdata[30:23] not listed
   FAIL  crossings    3 of 6  228 crossings without a [[crossing]] entry
   FAIL  electrical  21 of 25 slew/func/SS: 42 pins over; worst rebuffer9830/A 0.3849 ns (at most 0.32)
   FAIL  ir           0 of 2  VDD 15.7%, VSS 21.3% against 2.4%

Still running at that time: clocks, routing, drc, gatesim, rtl, mutants and the SDC checks. Slack passed
in every mode and corner (78 of 78 items).

**Diagnosis and next fixes.** The reserved token bits are unread by design and need an
``[[allow]]`` entry with that reason. The crossings need their schemes named (reset for ``rst_n`` and
``cfg_rst_n``, synchronizer for the request and status bits, qualified for the register port data
and the BIST results). The 42 slow pins are one repair inverter chain (an INVx1 driving ten INVx3)
that the flow's own extraction sees as fast, so the flow's slew limit must be tighter than
sign-off's. The worst drop sits on the SRAMs in the die corners, so the link from the SRAMs' M4
pins through M5 to the core grid is too weak, and the grid stage must carry more metal there.
Repair at global route now meets the slew and capacitance limits once more with a margin (commit
``79a6832``); its repair found only three slew misses, so it alone does not cure the 42 pins.

Not judged yet: DRC by the kit's deck, clocks, gate-level simulation and the pending list.
