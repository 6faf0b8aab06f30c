==================================================
s04: the BSDL and the STIL read by outside parsers
==================================================

The TAP and scan descriptions of the hand-off views had been checked only by the project's own
scripts: the SVF procedures by replaying them on the final netlist, and the scan description against
the stitch, the shift simulation and a read-back of its DEF section. Neither the BSDL nor the STIL had
been read by a parser written elsewhere.

What was run
============

Two parsers from PyPI, pinned in ``tests/handoff/readers.txt`` and installed by make into a virtual
environment under ``build/readers``: the BSDL grammar of bsdl-parser 0.1.1 (built on grako 3.99.9)
and the IEEE 1450 parser of Semi-ATE-STIL 0.3.2 (built on lark 1.3.1), its syntax and its semantic
passes. ``tests/handoff/read_views.py`` parses both files and holds what the parsers return to the
RTL (``rtl/dhe_tap.sv``, ``rtl/dhe_pkg.sv``) and to the cell table ``dhe_scan_cells.csv``.

The inputs, at commit ``c564bee``, were the TAP description written from the RTL and the scan description written from the
final DEF of the release layout (the clean-checkout build of release 1.1, the same layout as r12 and
r13), both by the generators of this commit. ``make view-readers view-readers-fails`` ran on them,
with ``VIEWS`` pointed at that folder, since the development folder held no layout. The same two
targets are part of ``make views``.

Findings
========

- The BSDL of release 1.1 stops the grammar at ``attribute BOUNDARY_LENGTH of dhe : entity is 0;``:
  a BOUNDARY_REGISTER statement must follow, and the file had none. The block has no boundary-scan
  cells, so ``tests/handoff/tap_description.py`` now writes it as an empty cell table
  (``attribute BOUNDARY_REGISTER of dhe : entity is "";``). With it, the whole file parses.
- The STIL passed both passes of its parser unchanged.
- The STIL parser's semantic pass does not check that a ScanChain's ScanIn names a declared signal
  (a ScanIn of ``"scan_in[30]"`` passed it), so ``read_views.py`` checks that on the parser's tree.
  Neither parser checks the test standard's own rules, such as the mandatory EXTEST and
  SAMPLE/PRELOAD instructions, which the block does not have.

Result
======

.. code-block:: text

   PASS  bsdl parse: dhe.bsdl read to its end by the BSDL grammar
   PASS  bsdl ports: 29 read, 29 expected, all equal in kind and width
   PASS  bsdl opcodes: BIST_RUN 1000, BIST_STATUS 1001, BYPASS 0000 0010 0011 0100 0101 0110 0111
         1011 1100 1101 1110 1111, IDCODE 0001, TEST_SETUP 1010; all as in the RTL
   PASS  bsdl idcode: 1DE50001, 1DE50001 in the RTL
   PASS  bsdl register access: BIST_RUN 1, BIST_STATUS 104, TEST_SETUP 16
   PASS  stil parse: dhe_scan.stil through the syntax and semantic passes
   PASS  stil chain contents: 20792 cells in 24 chains, each with its declared ScanIn and ScanOut,
         a ScanLength equal to its cells, and the cells in the cell table's order
   read_views: 0 failed

All 15 items passed (the excerpt leaves out the entity, pin map, TAP signals, instruction length and
capture, boundary length, scan signal and chain count items). The bad cases failed on exactly their
faults:

.. code-block:: text

   bad case wrong: FAIL  bsdl opcodes: ... BIST_STATUS 1100 ...; differing from the RTL: BIST_STATUS
   bad case wrong: FAIL  stil chain contents: chain_3: ScanIn scan_in[30]; chain_5: ScanLength 865
                   with 866 cells, 866 flops in the cell table
   bad case syntax: FAIL  bsdl parse: FailedToken (56:3) expecting ';'
   bad case syntax: FAIL  stil parse: syntax error at line 93, column 16
   bad case missing: FAIL  file: dhe.bsdl is missing

Both reads take about 3 s; making the virtual environment took about 20 s. Afterwards ``make views``
ran at commit ``0e43095`` on the clean-checkout build of release 1.1, whose layout and view files were
up to date: it wrote the TAP description anew, ran both targets in its own recipe with the same
results, and took 2 min 3 s in all.
