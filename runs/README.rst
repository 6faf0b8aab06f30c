====
Runs
====

One row for each run that decided something. Slacks are at SS (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only SRAM views and the specification's uncertainty, so every figure that rests on an SRAM
path is an estimate. Placement runs use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / bist (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - first complete RTL, before ``27a2705``
     - global placement
     - -172 / -172
     - -9,391 / -10,980
     - not timed
     - not routed
     - not routed
     - 99,887 (sort width 8)
     - `r01_first_placement.rst <r01_first_placement.rst>`_
   * - r02
     - ``b589c41``
     - global placement
     - +27 / +27
     - 0 / 0
     - not timed
     - not routed
     - not routed
     - 90,446 synthesized, 96,457 placed (sort width 6)
     - `r02_width6_placement.rst <r02_width6_placement.rst>`_
   * - s01
     - ``b589c41``
     - sign-off on the sources
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `s01_sources.rst <s01_sources.rst>`_
   * - r03
     - ``42e6b3c``
     - global route
     - +96 / +96 (SS, global-route parasitics)
     - 0 / 0
     - +5.1 ps at FF, all modes
     - 5 tracks on 5 edges
     - not routed
     - 104,476 besides taps and fillers, with clock, hold and port buffers
     - `r03_clock_tree_global_route.rst <r03_clock_tree_global_route.rst>`_
   * - s02
     - ``f66fe87``
     - sign-off on the sources
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `s02_sources.rst <s02_sources.rst>`_
   * - r04
     - ``42e6b3c``
     - detailed route, GDS
     - not judged
     - not judged
     - not judged
     - n/a
     - 0 (router's check)
     - as r03
     - `r04_routed_first_signoff.rst <r04_routed_first_signoff.rst>`_
   * - r05
     - ``9dcf91e``
     - GDS, whole sign-off
     - +58 / +58 (flow, extracted)
     - 0 / 0
     - +7.2 ps at FF (flow); sign-off passes
     - 0
     - 0 (router); sign-off routing passes
     - 106,798 besides taps and fillers
     - `r05_grid_eco_signoff.rst <r05_grid_eco_signoff.rst>`_
   * - r06
     - ``e36e076``
     - GDS, own checks
     - +106 / +106 (flow, extracted)
     - 0 / 0
     - +5.6 ps at FF (flow)
     - 0
     - 0 (router)
     - 90,284 synthesized, 104,791 routed
     - `r06_bist_power.rst <r06_bist_power.rst>`_
   * - r07
     - ``40a3e96``
     - GDS, own checks
     - +77 / +77 (flow, extracted)
     - 0 / 0
     - +6.5 ps at FF (flow)
     - 0
     - 0 (router)
     - 103,860 besides taps and fillers
     - `r07_core_straps.rst <r07_core_straps.rst>`_
   * - r08
     - ``227bde0``
     - GDS, own checks, whole sign-off (rtl proof unfinished)
     - +117 / +116 (flow, extracted)
     - 0 / 0
     - +5.8 ps at FF (flow)
     - 0
     - 0 (router)
     - 90,284 synthesized, 103,471 besides taps and fillers
     - `r07_core_straps.rst <r07_core_straps.rst>`_
   * - r09
     - ``a498f78``
     - GDS, own checks, two whole sign-off runs (record; SIGNOFF OPEN, power and IR open)
     - +74 / +74 (flow, extracted); +84.5 (sign-off)
     - 0 / 0
     - +6.6 ps at FF (flow); +7.0 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes
     - 90,284 synthesized, 104,883 besides taps and fillers; 53.3% of the core less the keep-out
     - `r09_frozen_outline.rst <r09_frozen_outline.rst>`_
   * - r10
     - ``055a9f9``
     - release run: ``make signoff`` from a clean checkout (SIGNOFF OPEN, power and IR open)
     - +74 / +74 (flow, extracted); +84.5 (sign-off)
     - 0 / 0
     - +6.6 ps at FF (flow); +7.0 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes
     - the layout of r09, byte for byte in its DEF
     - `r10_release.rst <r10_release.rst>`_
   * - r11
     - ``d4d4389``
     - GDS, own checks, whole sign-off stopped after 72 min (every check reached passed; IR 1.93% / 1.54%)
     - +74 / +74 (flow, extracted)
     - 0 / 0
     - +6.6 ps at FF (flow)
     - 0
     - 0 (router); sign-off DRC passes
     - as r09; bumps of both nets in every column, M9 islands
     - `r11_bump_islands.rst <r11_bump_islands.rst>`_
   * - s03
     - ``298b90e`` and ``f2e56be``
     - mutant draws: default and seeds 7, 11, 13 before and after the new checks, seeds 17 and 19 after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `s03_mutant_draws.rst <s03_mutant_draws.rst>`_
   * - r12
     - ``f2e56be``
     - GDS, own checks, whole sign-off with record (SIGNOFF PASS)
     - +71.5 / +71.5 (flow, extracted); +63.5 (sign-off)
     - 0 / 0
     - +7.3 ps at FF (flow); +7.3 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes
     - 89,979 synthesized, 104,909 besides taps and fillers (sign-off)
     - `r12_register_port.rst <r12_register_port.rst>`_

   * - r13
     - ``5c8523a``
     - release 1.1: ``make signoff`` from a clean checkout (SIGNOFF PASS), seed 17 draw, and a second clean run with ``--release`` (SIGNOFF PASS)
     - +71.5 / +71.5 (flow, extracted); +63.5 (sign-off)
     - 0 / 0
     - +7.3 ps at FF (flow); +7.3 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes
     - 89,979 synthesized, 104,909 besides taps and fillers (sign-off)
     - `r13_release.rst <r13_release.rst>`_
   * - s04
     - ``c564bee``
     - the BSDL and the STIL of the release layout read by outside parsers (all 15 items passed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `s04_view_readers.rst <s04_view_readers.rst>`_
   * - r14
     - ``2290c9b`` (revision 2 patches on release 1.1's layout)
     - ECO on release 1.1's routed database to GDS, the project's checks and views on the ECO layout, whole sign-off of the ECO configuration with record (SIGNOFF PASS), two more DRC draws
     - +26.9 / +26.9 (flow, extracted); +52.4 (sign-off)
     - 0 / 0
     - +7.5 ps at FF (flow); +7.28 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes on three draws
     - 90,235 synthesized, 106,440 besides taps and fillers (1,801 added, 1,056 of them spares; 270 removed)
     - `r14_eco.rst <r14_eco.rst>`_
   * - r15
     - ``2290c9b``
     - release 1.2: ``make signoff`` from a clean checkout, both configurations SIGNOFF PASS, and a second clean run with ``--release`` (SIGNOFF PASS, release true)
     - +26.9 / +26.9 (flow, extracted); +52.4 (sign-off, ECO); +63.5 (sign-off, release 1.1's layout)
     - 0 / 0
     - +7.5 ps at FF (flow); +7.28 ps (sign-off, ECO)
     - 0
     - 0 (router); sign-off DRC passes on both layouts
     - as r14
     - `r15_release.rst <r15_release.rst>`_
   * - r16
     - ``f99336a``
     - release 1.3: revision 2 with five RTL mends laid out anew from RTL with spare cells in the flow, from a clean checkout; project's checks, views, whole sign-off with record (SIGNOFF PASS)
     - +101.4 / +101.4 (flow, extracted); +110.2 (sign-off)
     - 0 / 0
     - +7.7 ps at FF (flow); +7.97 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes on the default draw
     - 90,285 synthesized, 105,122 besides taps and fillers (968 spares)
     - `r16_release.rst <r16_release.rst>`_
   * - r17
     - ``ab6d11c`` (release 1.3's layout, unchanged)
     - release 1.3 from a clean checkout: project's checks, views, whole sign-off with ``--release`` held to r16's record (SIGNOFF PASS, release true, record 23 of 23), six more DRC draws
     - +101.4 / +101.4 (flow, extracted); +110.2 (sign-off)
     - 0 / 0
     - +7.7 ps at FF (flow); +7.97 ps (sign-off)
     - 0
     - 0 (router); sign-off DRC passes on the default draw and on seeds 3, 5, 7, 11, 13 and 17
     - as r16
     - `r17_release_bars.rst <r17_release_bars.rst>`_
