==========================
Scan chains, BIST and TAP
==========================

This page is the test description that goes with the block: how its scan chains are built and
used, and how BIST and the TAP are run from the accelerator. Register layouts and codes are in
*Ports, registers and test*.

Scan chains
===========

Every flop of the block is a scan flop, except the TAP's own state: its controller, instruction
register, TEST_SETUP, the BIST request and the falling-edge ``tdo`` and ``tdo_en`` flops, which are
asynchronous-reset flops cleared by ``trst_n``. The scan flops (ASAP7's SDFH, with an inverting
output only) are stitched in placement order into 24 chains between ``scan_in[i]`` and
``scan_out[i]``. The flow writes the chain table of each layout to
``build/flow/6_stitch/chains.txt`` (``make build/flow/6_stitch/dhe.odb``): for each chain, its flops
in shift order with their clocks, the number of inversions between ``scan_in`` and each flop, and
the lockup latches.

A chain passes from one clock to another only through a ``DLLx1`` lockup latch, so that the new
domain's first flop takes the bit of the same shift cycle. No chain ends on the first stage of a
synchronizer.

In the layout of release run r16 the chains hold 873 or 874 flops, 20,960 in all, with six lockup
latches. The spare flops are stitched like any other, with their data input tied low and no
dont_touch, so the chain checks and the views count them with the rest and no flop is exempted by
name. ``make handoff-descriptions`` writes the same chains,
traced from the final DEF, as a cell table, STIL-like scan structures and a DEF SCANCHAINS section
(*Integration notes*).

Shift and capture
=================

Scan runs with ``test_mode`` high, which bypasses the SRAM arrays (their read data registers take the
request registers instead), holds the TAP in Test-Logic-Reset and lets ``scan_en`` open every clock
gate. Shift runs with ``scan_en`` high and one tester clock, at most 100 MHz, on ``clk``, ``cfg_clk``
and ``tck`` together. A chain of n flops takes n shift cycles, and its bit arrives inverted when the
chain table gives an odd parity for its last flop.

A capture pattern pulses exactly one of ``clk``, ``cfg_clk`` and ``tck``, with ``scan_en`` low. In
the accelerator the three pins are fed by separate trees, so a crossing captured by one pulse on two
clocks would depend on a skew that no timing view of the block shows. Patterns that pulse one clock
never launch and capture a crossing in the same pulse.

BIST
====

A BIST run tests the ten SRAMs with March C- at the encoder clock. It is started through the TAP:

1. Load TEST_SETUP (instruction ``1010``) if only some SRAMs are to be tested, or if an encoder
   whose output never drains must be reset first (bit 10).
2. Load BIST_RUN (``1000``) with 1.
3. Read BIST_STATUS (``1001``) until ``done`` (bit 2) is 1.
4. Read the per-SRAM fail bits and first failing addresses from the same capture.
5. Load BIST_RUN with 0. The encoder then resumes.

All sixteen instances of the accelerator can run BIST together through the daisy-chained TAP: each
instance adds one bit in BYPASS, one in BIST_RUN and 104 in BIST_STATUS.

BIST on all ten SRAMs is the heavier of the two loads that the IR-drop limit names, in some layouts,
so its drop is computed and not taken from the workload's. ``make check-ir-drop`` simulates the final
netlist through the workload and through a BIST run, dumps the activity over the workload's
full-rate intake and over the cycles in which every SRAM is accessed, and solves the static drop of
each load at SS from the bumps, with the SRAM powers that the specification assumes (4 mW per
256x256, 1.5 mW per other SRAM). ``make check-bist-power`` compares the two loads' power.

Hand-off checks
===============

``make check-chain-description`` holds the three scan files to the stitch's chain table and to a scan
shift simulation of the final netlist, and reads the DEF fragment back through the layout tool.
``make check-tap-procedure`` replays the single-instance BIST procedure (SVF) on the final netlist:
the good die's with no fault, and the failing die's with a stuck bit at address 0x47 of
``u_token_ram2``. Each run is held to its own expected ``tdo``. ``make tap-chain-gate`` runs the chain
testbench and the chain's procedure on sixteen copies of the final netlist, and ``make tap-chain-rtl``
runs them on the RTL. The ``-fails`` targets break three chains of the description, and replay the
good die's procedure on the failing die, which must fail on the status scan alone. All of them pass
on the layout of release run r16.

TAP
===

The TAP is IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register. IDCODE is
selected after Test-Logic-Reset. ``trst_n`` must be low at power-up, or the TAP must be reset with
five ``tck`` cycles with ``tms`` high, before a BIST result can be trusted.
