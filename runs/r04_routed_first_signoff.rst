================================================
r04: detailed routing and the first sign-off run
================================================

The stages after global routing (commit ``42e6b3c`` and later) ran for the first time: detailed
routing, the final database with its DEF and netlist, the GDS merge and a picture. The router's own
check on the routed database reports no violation:

.. code-block:: text

   Markers left after the clean-up: 0
   [INFO DRT-9903] check_drc: 0 violations.

The GDS (``build/flow/final/dhe.gds``) was merged from an earlier routing of the same flow:

.. code-block:: text

   note: fakeregfile_128x64 has no layout and stays an empty cell
   note: fakeram7_256x256 has no layout and stays an empty cell
   note: fakeram_256x64 has no layout and stays an empty cell
   wrote build/flow/final/dhe.gds: 291 cells, 0 errors

A first whole ``signoff run signoff/dhe.toml`` was started on that final database and GDS. It was
still in its DRC check when this record was written, so none of its checks is judged here, and the
design has no pending list yet. Repair at global route now meets the slew and capacitance limits
once more with a margin (commit ``79a6832``), which the next run of these stages picks up.

Not judged yet: every sign-off check on the routed design, IR drop, LVS and DRC by the kit's deck.
