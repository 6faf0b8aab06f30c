=========================================================
s03: mutant draws other than the default, and their bench
=========================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and needs 26 of
30 and 14 of 20 caught. Every earlier record read the default draw, in which the bench caught 29 and
19. Other draws of the same check (``--only mutants --seed S``) read lower on the bench of
``298b90e``, so the default draw's figure was not typical. This record keeps every draw that was
read, before and after the bench grew, and the reason for every mutant that still survives.

Before
======

RTL of ``13818cd``, bench of ``298b90e``. Caught is of the draw's mutants that the check did not
prove equivalent; a proved one is replaced by another draw.

=============  ====================  ==================  =======
Draw           All (bar 26 of 30)    Control (bar 14)    Verdict
=============  ====================  ==================  =======
default        29 of 30              19 of 20            PASS
``--seed 7``   24 of 30              17 of 20            FAIL
``--seed 11``  25 of 30              19 of 20            FAIL
``--seed 13``  26 of 30              18 of 20            PASS
=============  ====================  ==================  =======

What the bench gained
=====================

Each survivor's change and its module were read for the stimulus or check from the specification
that would show it at the ports.

- ``datapath`` run (new): five cases from the model. ``deep_codes`` takes both codes to the 15-bit
  limit and gives code-length symbol 13 a 4-bit code, which no case had. ``block_edges`` closes a
  700-token block during each full block's header, ``wide_runs`` sends odd blocks of 35-bit tokens
  under back-pressure so that lane 1 takes the end-of-block code while the next header waits,
  ``ring_words`` closes blocks of 8k + 1 tokens while a full block is coded, and ``repeat_blocks``
  offers eight copies of one block, each to an idle encoder. HEADER_LAST is read after every block,
  and the copies must all read the same value, which the interface now states.
- ``bist`` run: a stuck bit in every SRAM, five of the runs read once after the integration notes'
  fixed wait, ``rst_n`` while March C- runs, ``s_axis_tready`` held low for the whole run, and
  STATUS read throughout a run. That last check found the register port fault of run r12.
- ``tap`` run: a walk over all 32 arcs of the controller with the standard's ``tdo``, and scans of
  every other register that must leave BIST_RUN, TEST_SETUP and BIST_STATUS unchanged.

The bench now takes about 14 s for its 12 runs in Verilator on a loaded machine (9 s before),
against the 40 s that sign-off allows.

Caught by the new checks, each shown by rerunning the mutant with the new bench:

==================================================================  ==========  =====================
Mutant                                                               Draw        Caught by
==================================================================  ==========  =====================
``dhe_canonical.sv:432``, group_length[3] stuck at 1                 seed 7      deep_codes
``dhe_canonical.sv:440``, group compare stuck at 1                   seed 13     deep_codes
``dhe_block_ctrl.sv:170``, lane 1 code_valid inverted                seed 7      wide_runs
``dhe_block_ctrl.sv:103``, tail compare stuck at 1                   seed 11     block_edges
``dhe_block_ctrl.sv:103``, block_valid inverted                      seed 7      repeat_blocks
``dhe_token_buffer.sv:154``, entry_valid[1] stuck at 1               seed 11     ring_words
==================================================================  ==========  =====================

The block_valid mutant was first listed as one that no port shows. It makes one descriptor slot's
header time one cycle high, and repeat_blocks reads 1,039 in the two copies that share that slot
against 1,038 in the others.

While the new checks were written, the draws were run on intermediate benches: seed 7 read 25 of 30
and 18 of 20 before repeat_blocks, seeds 11 and 13 passed.

After
=====

RTL of ``c80b945`` (the register port change of r12), bench of ``f2e56be``, each draw run once.
Seeds 17 and 19 were not read while the checks were written.

=============  ===========================  ==================  =======
Draw           All (bar 26 of 30)           Control (bar 14)    Verdict
=============  ===========================  ==================  =======
default        29 of 30                     19 of 20            PASS
``--seed 7``   26 of 30                     18 of 20            PASS
``--seed 11``  27 of 30                     19 of 20            PASS
``--seed 13``  26 of 30                     19 of 20            PASS
``--seed 17``  27 of 30 (1 set aside)       16 of 20            PASS
``--seed 19``  27 of 30                     17 of 20            PASS
=============  ===========================  ==================  =======

Survivors and their reasons
===========================

The reasons are given in full in the bench's notes (``tb/README.rst``, Mutants that no port shows).
In short:

- ``dhe_tap.sv:107`` (seed 7): Capture-IR's state code with bit 3 inverted loads the instruction
  shift register in Select-DR-Scan, which every path into Capture-IR passes without a shift, so the
  mutant is equivalent; the check's proof did not decide it.
- ``dhe_bist.sv:299`` (seed 11): changes only the value that goes with a write of element 3, and
  values are compared only on reads: equivalent.
- ``dhe_bist.sv:201`` (seed 7, control): the settle wait wraps and ends up to 15 cycles late. The
  specification gives no cycle count for the step.
- ``dhe_sram_sp256x256.sv:29`` (seed 11), ``dhe_sram_rf128x64.sv:42`` (seed 13),
  ``dhe_sram_sp256x64.sv:36`` and ``dhe_sram_rf128x64.sv:71`` (default): an SRAM enable or write held
  on, or the test-mode bypass data. No functional access meets the hold, extra reads return the
  same word, and the bypass data reaches no port of the RTL.
- ``dhe_clock_gate.sv:9`` (seeds 7 and 13): the header's clock gate never closes. Only power changes.
- ``dhe_sort_queue.sv:54`` (seed 7), ``dhe_sort_network.sv:100`` and ``dhe_sort_gather.sv:40``
  (seed 11), ``dhe_sorter.sv:337`` and ``dhe_tree_builder.sv:258`` (seed 13), ``dhe_sorter.sv:366``
  and ``dhe_header_length_table.sv:51`` (seed 7): each changes a slot, bit or state that the sorter's
  order of work never reaches (an odd refill slot, a hold of an even number of cycles, an alphabet
  of no keys, a stale pair before its real write, a node weight above half a block, a read while the
  sorter is idle, symbol 75 of the distance alphabet).

These are arguments from reading the RTL, not proofs, except where the check proved a mutant
equivalent.

Survivors of seeds 17 and 19
============================

These two draws were read only after the checks were written, and their survivors were then read in
the RTL. Eleven change nothing that a port shows, and two call for tests that the bench does not yet
have. Where a reason says "shown", a probe or a small harness was run; the rest is argued.

- Seed 17, ``dhe_canonical.sv:74``, bit 3 of ``distance_count[15]`` stuck at 1: the distance
  lengths are counted with the step running from 1 to 15, which reads entries 0 to 14 only.
- Seed 17, ``dhe_cfg_port.sv:73``, ``cfg_ack`` taking the acknowledge in the idle state too. It
  differs only when ``cfg_rst_n`` cuts an access short and the clk side still holds its acknowledge
  after the front end's reset ends, which at 850 MHz lasts a few nanoseconds, so the ``resets`` run
  never reaches it (shown with a probe of every run). **A test can catch it:** stop ``clk`` from
  ``cfg_ack`` rising until about ten ``cfg_clk`` cycles after ``cfg_rst_n`` is released, with no
  request, and the existing check that ``cfg_ack`` never rises without a request fires (shown in a
  harness of the front end).
- Seeds 17 and 19, ``dhe_clock_gate.sv:9``, the header gate's enable stuck at 1: as the test enable
  of the earlier draws, only power changes.
- Seed 17, ``dhe_sram_sp256x256.sv:31``, the BIST enable of ``u_token_ram2`` not held: the hold has
  fallen before March starts, and the one access that an aborted run lets through falls on an array
  that holds no live tokens.
- Seed 17, ``dhe_canonical.sv:300``, and seed 19, the same line: the write of one distance table
  slot (13 and 23) while ``code_word`` rests on its index. The distance phase rewrites the slot
  before the tables are handed over, and no lane reads it in between.
- Seed 17, ``dhe_bist.sv:111``, ``request_pending`` never set: a request that rises again while an
  aborted run winds down (about 160 cycles) is lost, where the interface says that a rising edge
  that the clk side sees starts a run. **A test can catch it:** load BIST_RUN with 0 during March
  C- and with 1 in the next scan, and expect done and pass within the fixed wait.
- Seed 17, ``dhe_sort_merge.sv:150``, the B side's fill dropped from ``input_end`` of the third
  merge: runs alternate between the two sides, so an empty A side at a pair's end means an empty B.
- Seed 19, ``dhe_block_ctrl.sv:103``, ``tail[0]`` stuck at 1, so that slot 3's header age restarts
  when slot 2 is filled: by then the block in slot 3 has had its header time taken, because the
  new block needs a histogram that only that block's header frees (shown with a probe: no run fills
  slot 2 while slot 3 waits).
- Seed 19, ``dhe_header_run_length.sv:270``, bit 6 of the count of symbol 18: 316 code lengths
  hold at most 28 runs of 11 or more zeros, so the count never reaches 64.
- Seed 19, ``dhe_sort_pass.sv:125``, ``!in_flight[0]`` inverted in ``closed_a``: the changed term
  acts only if side A is empty with its last word in flight while the pair is open, which no bench
  run reached and a harness of the sort pass never reached in 15,000 random lists, though this is
  not proved.
- Seed 19, ``dhe_bist.sv:297``, the write of the register-file sequencer without ``active``: the
  one extra write zeroes word 0 two cycles before March's own first write there, or, on an abort in
  that cycle, a word that is cleared or rewritten before use.
- Seed 19, ``dhe_canonical.sv:83``, ``code_length_count`` loaded in every cycle: it is read only
  after the code-length count is done, and its source holds until the next block.

The two tests named above were added afterwards, in the ``resets`` and ``bist`` runs (commit
``5c8523a``). The seed 17 draw on that commit catches both mutants, by ``test=resets`` and
``test=bist``, and reads 28 of 30 and 17 of 20 (run r13).
