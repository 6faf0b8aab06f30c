=================
Unit boundaries
=================

This page fixes the signals between the units of ``dhe``, so that each unit can be written and
tested on its own. Names of the top-level instances are used by the constraints and the floorplan
scripts and must not change.

Conventions
===========

- Every unit on clk takes ``clk`` and ``rst``, an active-high synchronous reset from ``u_reset_sync``.
  On the datapath units ``rst`` also carries the encoder reset of a BIST run, so the ingest, block
  control and the packer take ``event_rst`` too, which is ``rst`` alone and clears only the flops of
  the register events below. An event in the cycle of an encoder reset is then still counted.
  The register front end takes ``cfg_clk`` and ``cfg_rst`` in the same way. Only the TAP uses an
  asynchronous reset (``trst_n``).
- A *pulse* is high for exactly one cycle. A *valid/ready* pair transfers in a cycle in which both
  are high, and the sender holds its data while valid is high and ready is low.
- Widths are given as ``[msb:lsb]``. Keys are 22 bits: count in bits 21:9 (13 bits, at most 4,097)
  and symbol in bits 8:0, so that an unsigned compare of whole keys gives the sort order.
- ``SORT_WIDTH`` and the other sizes live in ``dhe_pkg``.

Top-level instances
===================

===================  =======================  ===================================================
Instance             Module                   Notes
===================  =======================  ===================================================
u_reset_sync         dhe_reset_sync           clk reset
u_ingest             dhe_ingest
u_token_buffer       dhe_token_buffer
u_histogram          dhe_histogram
u_block_ctrl         dhe_block_ctrl
u_header             dhe_header               contains u_sorter, u_tree_builder, u_code_lengths,
                                              u_canonical and its clock gate u_clock_gate
u_lane0, u_lane1     dhe_encoder_lane
u_packer             dhe_packer
u_cfg_port           dhe_cfg_port             cfg_clk front end with its own reset synchronizer
u_regs               dhe_regs
u_tap                dhe_tap
u_bist               dhe_bist
u_token_ram0..3      dhe_sram_sp256x256       ring words w mod 4 = 0..3
u_hist_ram0, 1       dhe_sram_rf128x64        histograms 0 and 1
u_work_ram0, 1       dhe_sram_sp256x64        workspace
u_code_ram0, 1       dhe_sram_rf128x64        literal/length code tables of lanes 0 and 1
===================  =======================  ===================================================

The SRAM instance inside each wrapper is ``u_macro``.

Wrappers
========

SRAM wrappers
-------------

Every wrapper registers the request on its way in and the read data on its way out, so that no
logic of a unit or of the BIST collar is in series with the SRAM's own setup or clock-to-output time.
A request driven in cycle t reaches the SRAM at the end of cycle t + 1, and its read data is valid on
the wrapper's output during cycle t + 3. A write driven in cycle t is seen by a read driven in cycle
t + 1 or later. A read and a write of one address driven in the same cycle of a register file return
the old data.

Common ports of the three wrappers:

=================  ===  ===================================================================
Port               Dir  Meaning
=================  ===  ===================================================================
clk                in
test_mode          in   1 in scan modes: the read data register takes the write data and
                        address instead of the SRAM output, so no unknown reaches a flop
macro_hold         in   holds every SRAM enable, functional and BIST, inactive
bist_select        in   0 functional port, 1 BIST port
bist_data          in   background bit written to every data bit
bist_compare       in   compare strobe, aligned with the read data of a BIST read (t + 3)
bist_expect        in   expected background bit for that compare
bist_fail          out  registered: 1 in the cycle after a compare that mismatched
=================  ===  ===================================================================

``dhe_sram_sp256x256`` and ``dhe_sram_sp256x64`` (single port, ``W`` = 256 or 64 data bits):

=====================  ===  =========  ===========================================
Port                   Dir  Width      Meaning
=====================  ===  =========  ===========================================
func_enable            in   1          access in this cycle
func_write             in   1          1 write, 0 read
func_address           in   8
func_write_data        in   W
func_read_data         out  W          valid in cycle t + 3 after a read
bist_enable            in   1
bist_write             in   1
bist_address           in   8
=====================  ===  =========  ===========================================

``dhe_sram_rf128x64`` (one read and one write port, 64 bits, write mask all ones):

=====================  ===  =========  ===========================================
Port                   Dir  Width      Meaning
=====================  ===  =========  ===========================================
func_read_enable       in   1
func_read_address      in   7
func_read_data         out  64         valid in cycle t + 3 after a read
func_write_enable      in   1
func_write_address     in   7
func_write_data        in   64
bist_read_enable       in   1
bist_read_address      in   7
bist_write_enable      in   1
bist_write_address     in   7
=====================  ===  =========  ===========================================

Behavioural models of ``fakeram7_256x256``, ``fakeram_256x64`` and ``fakeregfile_128x64``, with the
pins of the kit's LEF, are in ``tb/macros/``. Their contents start unknown. A package of the
testbench, ``dhe_fault_pkg``, can make any model hold one data bit of one address stuck at a value,
which is how BIST fails are tested.

Other wrappers
--------------

``dhe_sync #(WIDTH)``: ``clk``, ``rst`` (resets both stages to 0), ``data_in[WIDTH-1:0]``,
``data_out[WIDTH-1:0]``. Two flops per bit, named ``sync_stage1`` and ``sync_stage2``. A multi-bit
instance is only used for bits that are static while the receiver reads them.

``dhe_reset_sync``: ``clk``, ``reset_n_in`` (asynchronous pin), ``rst`` (synchronous active-high
output, released two cycles after the pin rises, asserted two cycles after it falls).

``dhe_clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gated_clk``. It holds the kit's
``ICGx1_ASAP7_75t_R`` as ``u_cell``. ``test_enable`` is ``scan_en``.

Histogram
=========

The ingest drives the update port, one token a cycle:

=================  ===  =====  ==================================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================================
update_valid       in   1      count one token
update_hist        in   1      histogram of the block
update_literal     in   9      literal/length symbol
update_distance_v  in   1      a distance symbol is counted too
update_distance    in   5      distance symbol
=================  ===  =====  ==================================================================

Forwarding compares the histogram number and the word address of every update still in flight, and
takes the youngest match.

The end-of-block symbol takes no update slot, since the port carries a token every cycle. Its count
of one is added when word 64 is read out.

The header builder reads and clears through the read port. A read of word a in cycle t returns its
four counts in cycle t + 4 and leaves the word zero. Words 0 to 71 hold literal/length symbols
``4a`` to ``4a + 3`` (count of symbol ``4a + k`` in bits ``16k + 15 : 16k``; symbols 286 and 287 read
zero). Words 72 to 79 hold distance symbols ``4(a - 72)`` to ``4(a - 72) + 3`` from flops (symbols 30
and 31 read zero). Reads are one word a cycle at most.

=================  ===  =====  ============================================================
Port               Dir  Width  Meaning
=================  ===  =====  ============================================================
read_enable        in   1
read_hist          in   1      histogram to read
read_address       in   7      word 0 to 79
read_data          out  64     valid in cycle t + 4
clear_start        in   1      pulse: clear both histograms (128 cycles)
clearing           out  1      high from the pulse or reset until the clear has ended
hist_free          out  2      histogram i is cleared and not owned by a block
=================  ===  =====  ============================================================

Header builder
==============

``dhe_header`` builds the codes of one block at a time and emits its header bits.

==================  =====  ======  =======================================================================
Port                Dir    Width   Meaning
==================  =====  ======  =======================================================================
build_start         in     1       pulse, accepted when build_idle is high
build_hist          in     1       histogram of the block
build_final         in     1       BFINAL of the block
build_idle          out    1       ready for build_start
hist_read_enable    out    1       histogram read port (above)
hist_read_hist      out    1
hist_read_address   out    7
hist_read_data      in     64      valid 4 cycles after the read
work_*              out/i  n       ports of u_work_ram0 and u_work_ram1 (functional side)
tables_free         in     1       the lanes have finished with the code tables; they may be rewritten
table_write         out    1       write one word to both literal/length code tables
table_address       out    7       word = symbol / 3, 0 to 95
table_data          out    64      three fields of 21 bits, field f at bits 21f+20 : 21f
distance_table      out    570     30 fields of 19 bits, symbol d at bits 19d+18 : 19d
tables_ready        out    1       pulse: this block's tables are complete
header_valid        out    1       header bits for the packer
header_bits         out    64      least significant bit first
header_count        out    7       number of valid bits, 1 to 64
header_ready        in     1       the header's last chunk waits, in addition, until this block's
                                   tables are complete
header_done         out    1       pulse: the header's last chunk was taken
==================  =====  ======  =======================================================================

A table field holds ``{2'b00, length[3:0], code[14:0]}``, the code already bit-reversed (its first
bit in bit 0). A length of 0 marks an unused symbol. ``header_ready`` is given by block control only
once the previous block's end-of-block code has entered the packer, so the header builder may have
its header ready long before it is taken. Its last chunk is offered only once ``tables_ready`` has
come for the block, so that the block's tokens follow the header without a pause.

Sorter
======

``dhe_sorter`` sorts one alphabet at a time and keeps the sorted list of each alphabet readable until
that alphabet is sorted again.

==================  =====  ======  =================================================================
Port                Dir    Width   Meaning
==================  =====  ======  =================================================================
sort_start          in     1       pulse, accepted when sort_idle is high
sort_alphabet       in     2       0 literal/length, 1 distance, 2 code-length
sort_idle           out    1
key_valid           in     4       valid per lane of the key word
key_data            in     88      four keys, lane k at bits 22k+21 : 22k
key_last            in     1       last key word of the alphabet
key_ready           out    1
sort_done           out    1       pulse: the list is complete
sort_count          out    9       number of keys in the list
list_read           in     1       read two keys of a list
list_alphabet       in     2
list_address        in     8       pair index: keys 2a and 2a + 1
list_data           out    44      key 2a in bits 21:0, key 2a + 1 in bits 43:22, valid 3 cycles
                                   after the read
list_ready          out    1       a read may be issued in this cycle
work_*              out/i  n       both workspace wrappers
==================  =====  ======  =================================================================

Encoder path
============

Block control starts each block's coding once ``tables_ready`` has come. The lanes take alternate
tokens (lane 0 the even positions of the block, lane 1 the odd ones), read code words from their own
table (word ``symbol / 3``), the distance table from ``distance_table``, and hand at most 48 bits a
token to the packer, in token order. Block control adds the end-of-block code after the last token
and marks the stream's end for the packer when BFINAL is set.

BIST, registers and the datapath
================================

===================  ============  ===================================================================
Signal               From          Meaning
===================  ============  ===================================================================
bist_hold            u_bist        close the current block (no BFINAL) and hold s_axis_tready low
encoder_idle         datapath      no token held, no block in flight, no beat to send in the packer
encoder_reset        u_bist        pulse: reset the whole encoder datapath, packer included, as rst_n
clear_start          u_bist        pulse: clear both histograms after a run
macro_hold           u_bist        to every wrapper; also held for 16 cycles after reset
bist_select          u_bist        to every wrapper
token_taken          u_ingest      pulse per token taken (TOKENS_IN)
block_sent           u_block_ctrl  pulse per end-of-block code into the packer (BLOCKS_OUT)
beat_bytes           u_packer      bytes of the beat taken this cycle, 0 to 8 (BYTES_OUT)
output_stall         u_packer      m_axis_tvalid and not m_axis_tready (STALL_CYCLES)
header_cycles_valid  u_block_ctrl  pulse with header_cycles[11:0] (HEADER_LAST, HEADER_MAX)
status               datapath      idle, clearing, bist_hold, blocks in flight [2:0]
===================  ============  ===================================================================
