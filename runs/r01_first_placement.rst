=====================================
r01: first placement of the whole RTL
=====================================

The first complete RTL (sort width 8) was synthesized and placed on the plan's outline, about 295 x
147 um. Synthesis gave 99,887 cells and 22,114 registers, about twice the planned 50,000 cells.

Placed timing at SS failed in both modes. All 110 failing endpoints of the functional mode were in
the run-length coder's code-length histogram:

.. code-block:: text

   WNS -172.3 ps, TNS -9391.3 ps, failing endpoints: 110
   u_header.u_run_length   110  -172.3  -9391.3  event_value[1] -> histogram[26]/D

The BIST mode added 123 endpoints in the histogram unit, reached from the BIST select:

.. code-block:: text

   u_histogram             123   -37.8  -1588.3  u_bist.bist_select/QN -> distance_count[1][28][7]/D

**What followed.** The header's RTL was still being written when r01 ran, so the change of the
run-length path is not a single tracked fix. In the RTL of r02 the run-length coder registers its
decoded events (kind, value, count) before the count update, and that path has 69 ps of slack. The
histogram's clear still steps on the BIST select and hold, a single-cycle path that r02 meets. The
sort width was set to 6, the setting nearest the planned size, because the sorter is about 24,400
cells at width 8 and 20,750 at width 6. Run r02 gives the figures after both changes.
