=================
Integration notes
=================

The accelerator places ``dhe`` sixteen times, each instance after the LZ77 match stage of one
Deflate engine. This page collects what the accelerator's integration must do for the block to work
as specified. Ports and registers are in *Ports, registers and test*.

Placement and pins
==================

The token stream enters on the west edge and the coded stream leaves on the east edge, so the match
stage abuts the west side. The register port, TAP, scan, clock and reset pins are on the south edge.
Only M8 and M9 cross the block above its signal layers, and they carry its supply straps. The
keep-out on the block's horizontal midline, a third of the way in from the west edge, is left for
the process and thermal monitor, which sits at the same spot in every engine. Nothing of the block
lies there below M8.

Clocks and resets
=================

``clk``, ``cfg_clk`` and ``tck`` are asynchronous to each other in normal operation. ``rst_n`` and
``cfg_rst_n`` may be asserted and released at any time, and are synchronized inside. ``trst_n`` must
be low at power-up, or the TAP must be taken to Test-Logic-Reset with five ``tck`` cycles with
``tms`` high, before a BIST result can be trusted.

TAP chain
=========

The sixteen instances are chained ``tdo`` to ``tdi`` on a shared ``tck``, ``tms`` and ``trst_n``.
Each instance adds one bit in BYPASS and 32 bits in IDCODE. The manufacturer field of IDCODE is
zero in the block and is to be set by the accelerator's integration. ``tdo`` changes on the falling
edge of ``tck``, so the next instance samples it half a period later.

Scan
====

Each instance has 24 chains between ``scan_in`` and ``scan_out``. Shift runs with one tester clock
on ``clk``, ``cfg_clk`` and ``tck`` at 100 MHz, with ``test_mode`` and ``scan_en`` high. A capture
pattern must pulse exactly one of the three clock pins. The three pins are fed by separate trees in
the accelerator, and a crossing captured by one pulse on two clocks would depend on their skew,
which no timing view of the block can show.

Power
=====

The static IR-drop limit of the specification is shared between the block and the accelerator,
because their drops add. The block's own grid is fed from bumps on a 50 um pitch, VDD and VSS in
alternate columns, the first VDD bump 21.6 um in from the west edge and 10.8 um up from the south
edge. The pattern is symmetric, so an instance mirrored about either axis meets the same bumps.
M9 carries 2.0 um straps in VDD and VSS pairs every 6.67 um, with one strap of the right net centred
under every bump, and M8 carries 2.0 um straps in pairs every 6 um. The accelerator's bumps must land
on those straps.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the final database:

=====================  =============================================================================
File                   Contents
=====================  =============================================================================
``dhe.gds``            layout, with the SRAMs as empty cells of their names
``dhe.lef``            abstract: outline, signal pins on M4 and M5, supply pins on the M9 straps, every
                       layer in use blocked over the die
``dhe_slow.lib``       timing model at SS (0.63 V, 100 C), functional mode
``dhe_fast.lib``       timing model at FF, functional mode
``dhe.spef``           parasitics of the routed design (one set of RC rules serves both corners)
``dhe.v``              netlist without taps, fillers and decaps
``dhe_MODE.sdc``       constraints of each mode (func, bist, shift, capture) as the block reads them
=====================  =============================================================================

Each timing model is written in a session of its own, timed at its corner alone, because a model written
with several corners loaded took the slow clock-to-output at the fast corner too, which hides hold
misses at the accelerator's level. The models and SDC carry no input drivers, because a timing model
counts the driver's delay into every arc and the accelerator brings its own. The SRAMs' views are
typical-only, so the models' figures are estimates. Hold inside the block has a 5 ps margin for the
accelerator's flat timing, which reads a few picoseconds worse than the block alone.
