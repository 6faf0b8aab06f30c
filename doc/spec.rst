=========================================
Flumendosa-DHE dynamic Huffman encoder
=========================================

Flumendosa-DHE is the dynamic Huffman block encoder of the Deflate engine. It takes the literal and
length/distance tokens of the LZ77 match stage at one token per cycle, counts their symbols, builds
the literal/length, distance and code-length Huffman codes of each block, and sends each block as an
RFC 1951 dynamic block (BTYPE 10) on a 64-bit AXI4-Stream. The block is one hard macro, `dhe`, in
ASAP7 at 850 MHz, placed sixteen times in the accelerator. It holds about 90,000 standard cells after
synthesis and ten SRAMs, with full scan, March C- BIST on every SRAM and an IEEE 1149.1 TAP.

This document is the specification: the function, the performance that the ports show, and the
architecture that delivers it. Ports, registers, the TAP and BIST are specified in
*Ports, registers and test*, the unit boundaries in *Unit boundaries*, and the findings of the plan review in
*Design review*. The Python model in ``model/`` follows this document rule by rule, and the
testbench checks the RTL against it bit for bit.

Tokens
======

Each beat of ``s_axis_tdata`` carries one token.

=========  =====================================================================
Bits       Meaning
=========  =====================================================================
31         0 for a literal, 1 for a match
7:0        literal byte, or match length minus 3 (lengths 3 to 258)
22:8       match distance minus 1 (distances 1 to 32,768); ignored for a literal
30:23      reserved, ignored
=========  =====================================================================

Every encoding is legal. For a literal, bits 22:8 are ignored as well.

Blocks and streams
==================

Tokens are gathered into blocks. Each block has a token limit from 1 to 4,096, taken from the
BLOCK_LIMIT register when its first token is taken at ``s_axis`` (4,096 after reset). A block closes

- after the token that brings it to its limit,
- on a token with ``s_axis_tlast`` set, which ends the stream, or
- when a BIST run is requested while the block holds at least one token, once those tokens have been
  counted and if the request is still high then (see *Ports, registers and test*).

A block therefore holds 1 to 4,096 tokens, and at most its limit. The limit is kept with the block
from the port on, so a write of BLOCK_LIMIT never changes a block whose first token has already been
taken, even while that token still waits inside for a free histogram. When a write takes effect is
stated at the ports in *Ports, registers and test*. The block that closes on ``s_axis_tlast`` has
BFINAL set, also where it reaches its limit on the same token. A block closed by its limit alone, or
by a BIST request, has BFINAL clear, as a full block of 4,096 tokens has.

A stream's output ends after the end-of-block code of its BFINAL block, padded with zero bits to the
next byte boundary. The first block of the next stream starts at bit 0 of a new output beat. Blocks
with BFINAL clear follow the previous block's end-of-block code with no padding, so one stream
is one continuous bit sequence.

Symbols
=======

A literal byte ``b`` is literal/length symbol ``b``. A match of length L and distance D is coded as
RFC 1951 section 3.2.5 gives: a length symbol from 257 to 285 with 0 to 5 extra bits, then a
distance symbol from 0 to 29 with 0 to 13 extra bits. Length 258 is symbol 285 with no extra bits.
Every block ends with one end-of-block symbol (256).

The histogram of a block counts, for each literal/length symbol, the tokens that use it plus one
for symbol 256, and for each distance symbol the matches that use it. A count is at most 4,097.

Code construction
=================

The same procedure builds all three codes of a block. Its only parameters are the alphabet size and
the length limit:

============  =======  ============
Alphabet      Symbols  Length limit
============  =======  ============
Literal/len   286      15
Distance      30       15
Code-length   19       7
============  =======  ============

1. **Used symbols.** A symbol is used when its count is non-zero. While fewer than two symbols are
   used, one more is added with a count of 1: symbol ``max_code + 1`` if ``max_code < 2``, else
   symbol 0, where ``max_code`` is the highest used symbol (or -1 if none is used) and is updated
   after each addition. A block without matches therefore gets distance symbols 0 and 1. A block
   whose only distance symbol is 0 gets symbol 1 added, one that uses only symbol 1 gets symbol 2,
   and one that uses only symbol 5 gets symbol 0. This is the rule of zlib, and it never adds a
   symbol that is already used.

2. **Sort.** Each used symbol gives a key (count, symbol). Keys are sorted in ascending order of
   count, and of symbol where counts are equal. Keys are unique, so the order is exact.

3. **Tree.** The two-queue method builds the Huffman tree. The leaf queue holds the sorted keys and
   the node queue is empty at first. With n keys, n - 1 internal nodes are made. For each one, the
   lighter of the two queue heads is taken twice (a leaf wins over a node of equal weight), and a
   node whose weight is the sum of the two is appended to the node queue. The last node is the root.

4. **Depths.** The depth of a leaf is its number of ancestors. ``bl_count[b]`` counts the leaves of
   depth b for b below the limit, and ``bl_count[limit]`` counts every leaf of depth limit or more.

5. **Repair.** While the Kraft sum, the sum of ``bl_count[b] * 2^(limit - b)``, exceeds
   ``2^limit``, one step is made: b is the largest length below the limit with ``bl_count[b] > 0``,
   then ``bl_count[b]`` falls by 1, ``bl_count[b + 1]`` rises by 2 and ``bl_count[limit]`` falls by
   1. Each step lowers the Kraft sum by exactly 1, so the loop ends with a complete code. This is
   the bl_count method of zlib.

6. **Lengths to symbols.** The sorted keys are walked from the smallest. The first
   ``bl_count[limit]`` of them get length ``limit``, the next ``bl_count[limit - 1]`` get
   ``limit - 1``, and so on down to length 1. Where no repair was needed this gives every leaf its
   depth. Unused symbols get length 0.

7. **Canonical codes.** Codes are assigned as RFC 1951 section 3.2.2 describes: in order of length,
   then of symbol, each code one more than the previous, shifted left when the length grows. A code
   is sent most significant bit first, so the tables store it bit-reversed and the packer sends it
   least significant bit first.

Header
======

The block header is sent in the order of RFC 1951 section 3.2.7: BFINAL (1 bit), BTYPE = 2 (2 bits),
HLIT - 257 (5 bits), HDIST - 1 (5 bits), HCLEN - 4 (4 bits), HCLEN code-length code lengths of 3 bits
each, then the code lengths of the literal/length and distance alphabets, run-length coded.

- HLIT is one more than the highest literal/length symbol with a non-zero length, so at least 257.
- HDIST is one more than the highest distance symbol with a non-zero length. Padding makes it at
  least 2.
- The code-length code lengths are listed in the order 16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12,
  3, 13, 2, 14, 1, 15. HCLEN is the position of the last non-zero entry in that order plus one, and
  at least 4.

**Run-length coding.** The HLIT literal/length lengths and then the HDIST distance lengths are coded
as two separate sequences, so that no run crosses from one into the other. Each sequence is coded
with the following procedure (the run-length rules of zlib), where ``l[0..n-1]`` are the lengths and
``l[n]`` is a guard that matches no length::

    previous = -1; count = 0
    next = l[0]
    if next == 0: max_count, min_count = 138, 3
    else:         max_count, min_count = 7, 4
    for i in 0 .. n-1:
        current = next; next = l[i+1]; count += 1
        if count < max_count and current == next: continue
        if count < min_count:
            emit symbol current, count times
        elif current != 0:
            if current != previous: emit symbol current; count -= 1
            emit symbol 16 with extra value count - 3 (2 bits)
        elif count <= 10:
            emit symbol 17 with extra value count - 3 (3 bits)
        else:
            emit symbol 18 with extra value count - 11 (7 bits)
        count = 0; previous = current
        if next == 0:         max_count, min_count = 138, 3
        elif current == next: max_count, min_count = 6, 3
        else:                 max_count, min_count = 7, 4

The code-length histogram counts the symbols that both sequences emit. The code-length code is built
from it by the procedure above, with a limit of 7.

Output stream
=============

The output is one bit sequence per stream, least significant bit first: the first bit of a stream is
bit 0 of ``m_axis_tdata`` on its first beat, and byte k of a beat is ``m_axis_tdata[8k+7:8k]``.
Huffman codes go out most significant bit first, extra bits and header fields least significant bit
first, as RFC 1951 section 3.1.1 requires. After the header, each token is sent as its literal/length
code, then for a match its length extra bits, distance code and distance extra bits. The block ends
with the end-of-block code.

A beat is sent once 64 bits are ready, except the last beat of a stream, which holds the remaining
bits padded with zeros to a whole byte and has ``m_axis_tlast`` set. ``m_axis_tkeep`` is all ones on
every beat but that last one, where it marks the valid bytes from byte 0 up (``8'h07`` for three
bytes). A stream always ends with at least one byte in its last beat.

Every stream must decode with zlib (raw Deflate) into the data that its tokens describe.

Performance
===========

The token rate and the workload figures below are stated at the reset value of BLOCK_LIMIT (4,096).
The header latency rule and the short-block bound hold at every limit.

**Token rate.** ``s_axis_tready`` is high whenever a free word exists in the token ring, a cleared
histogram is free for the current block, no histogram clear is running and no BIST run holds the
port. It falls only while the output is stalled, while coded tokens average more than 32 bits each
(two tokens a cycle fill the 64-bit output), or under the short-block bound below.

**Header latency.** The header of a block leaves within 2,048 cycles, counted from the later of two
cycles: the one in which the block's last token is taken (for a block closed by a BIST request, the one
in which the request closes it), and the one in which the previous block's last code bit leaves on
``m_axis``. The previous block is the one before it on the output, in the same stream or not. A bit
leaves in the cycle in which the beat that holds it is taken (``m_axis_tvalid`` and ``m_axis_tready``).
The header's last bit is the last bit of its run-length coded lengths. Where the beat that holds it can
be completed only by a later block's bits, the header leaves with that beat. For blocks of 4,096 tokens
at full rate the count starts at the block's last token. After the header, the block's tokens are coded
at two per cycle.

**Short blocks.** One header builder serves every block, and a block's histogram is released only
when the builder starts on it. Blocks shorter than the header time (about 1,800 cycles) therefore
cannot all be taken at full rate. The bound is: with ``m_axis_tready`` held high, a run of n blocks
of at most k tokens each is taken in within ``n * max(k, 2,048) + 4,096`` cycles of its first token
being offered.

With BLOCK_LIMIT below 2,048, blocks that close on their limit are short blocks too, and the bound
is the token rate that such a stream is guaranteed. For blocks of k tokens it allows k / 2,048
tokens a cycle in the long run (0.25 at a limit of 512, 0.5 at 1,024, 1.0 at 2,048).

**Workload figures.** The testbench's sustained workload (several streams on near-uniform data that
uses every symbol, every block full or stream-ending with at least 2,000 tokens, output never
stalled) prints ``FIGURE tokens_per_cycle`` (tokens over the cycles from the first token offered to
the last token taken) and ``FIGURE header_cycles`` (the worst header latency over all blocks). The
specification requires 1.0 and at most 2,048.

Architecture
============

Block pipeline
--------------

Block N's codes are built while block N + 1 is taken in. Block N's header and tokens then leave,
the tokens at two a cycle. The token buffer is one ring of 1,024 words of eight tokens, so a block
starts on a word boundary, and a word is freed once both encoder lanes have read it. With full
blocks at one token a cycle, block N + 1 takes 4,096 cycles, so header and coding of block N must
fit 4,096 cycles: at most 2,048 for the header and 2,048 for the 4,096 tokens.

The histograms are a ping-pong pair. The ingest updates one while the header builder reads and
clears the other. The code tables are single-buffered: the canonical coder of block N + 1 waits until
block N's last token has been read by the lanes. That wait is reached only when the output stalls
or block N + 1 is short.

Units
-----

=====================  ======================  ==========================================================
Unit                   Module                  Job
=====================  ======================  ==========================================================
Ingest                 ``dhe_ingest``          AXI4-Stream slave, symbol decode, block close at the
                                               block's limit, eight tokens to a 256-bit ring word
Token buffer           ``dhe_token_buffer``    1,024-word ring over four 256x256 SRAMs, word w in SRAM
                                               w mod 4 at address w / 4; one write per 8 cycles, one read
                                               per 4 cycles
Histogram              ``dhe_histogram``       read-increment-write of literal/length counts in a 128x64
                                               register file (four 16-bit counts a word), forwarded by
                                               histogram and word address; distance counts in flops;
                                               read-and-clear for the header builder
Sorter                 ``dhe_sorter``          ``SORT_WIDTH``-wide sorting network, merge stages in flops,
                                               merge passes between the two workspace SRAMs
Tree builder           ``dhe_tree_builder``    two-queue Huffman tree at one node a cycle
Code lengths           ``dhe_code_lengths``    depths, bl_count, length repair (15, or 7), lengths to
                                               symbols
Canonical coder        ``dhe_canonical``       next_code, bit-reversed codes, writes the literal/length
                                               tables three symbols a cycle; distance and code-length
                                               tables in flops
Header                 ``dhe_header``          header sequencer, run-length coding, code-length alphabet
                                               through the same units, header bits
Block control          ``dhe_block_ctrl``      phase sequencer, ping-pong state of ring, histograms and
                                               code tables, block descriptors
Encoder lanes          ``dhe_encoder_lane``    token to code bits, one token a cycle each (two lanes)
Packer                 ``dhe_packer``          lane merge, barrel shifter into a 64-bit accumulator, tkeep
                                               and tlast
Register port          ``dhe_cfg_port``,       four-phase request/acknowledge from cfg_clk to clk,
                       ``dhe_regs``            registers
TAP                    ``dhe_tap``             IEEE 1149.1 controller and data registers on tck
BIST                   ``dhe_bist``            March C- sequencers; the collars sit in the SRAM wrappers
=====================  ======================  ==========================================================

Every SRAM, clock gate and synchronizer is instantiated only inside its wrapper
(``dhe_sram_sp256x256``, ``dhe_sram_sp256x64``, ``dhe_sram_rf128x64``, ``dhe_clock_gate``,
``dhe_sync``, ``dhe_reset_sync``).

Memories
--------

============================  ======================  =====  ===========================================
Role                          SRAM                    Count  Organisation
============================  ======================  =====  ===========================================
Token ring                    ``fakeram7_256x256``    4      eight 32-bit tokens a word
Histograms                    ``fakeregfile_128x64``  2      four 16-bit counts a word, words 0 to 71
Sort and tree workspace       ``fakeram_256x64``      2      two 32-bit keys a word, ping-pong per pass
Literal/length code tables    ``fakeregfile_128x64``  2      word = symbol / 3 (96 words), three 21-bit
                                                             fields selected by symbol mod 3, one table
                                                             per lane
============================  ======================  =====  ===========================================

The SRAMs' Liberty views are typical-only, so every timing or power figure that rests on them is an
estimate, with the 10% derate that sign-off applies.

Header budget
-------------

The worst block uses all 286 literal/length, 30 distance and 19 code-length symbols. At
``SORT_WIDTH`` = 6 the plan's budget is:

=============================================================================  ======
Step                                                                           Cycles
=============================================================================  ======
Drain the histogram pipeline and swap the ping-pong                            8
Histogram read, network, merge stages in flops, written at 2 keys a cycle      155
Merge passes in the workspace but the last, 2 keys a cycle                     302
Last merge feeding the tree builder, one node a cycle                          295
Internal-node depths and bl_count                                              295
Length repair                                                                  64
Lengths to symbols, 2 leaves a cycle                                           153
Run-length coding of both alphabets, 2 symbols a cycle                         175
Code-length alphabet: sort, tree, depths, repair to 7, codes                   170
Header bits through the packer, 2 run-length symbols a cycle                   175
Total (2,048 allowed)                                                          1,792
=============================================================================  ======

The distance alphabet trails the literal/length alphabet through the same units. Canonical codes
and table writes run beside the run-length coding and are off this path. The model prints this table
for each block from its own step counts, and the RTL's measured header time must stay within 2,048
cycles at every ``SORT_WIDTH`` from 6 to 12.

Floorplan and power grid
========================

The plan estimated about 50,000 cells. The RTL synthesizes to 90,446 cells at the narrowest sort width
the specification accepts (``SORT_WIDTH`` = 6, run r02), against 99,887 at the planned width of 8,
because about 20,800 flops hold the histograms, the sort and merge stages, the header and the packer,
and every one of them becomes a scan flop. The planned size was corrected to the measured one; nothing
was padded or cut to reach a count. The frozen RTL gives 90,284 cells, and clock trees, hold and port
buffers bring the routed design to 104,883 besides taps and fillers (run r09).

The outline was fixed at RTL freeze from the routed area of run r08: 29,711 um2 of cells, taps and
SRAMs. At 53% of the core less the 625 um2 keep-out that needs a core of 56,683 um2, 338.9 x 167.3 um at
2:1. With 2.16 um from the core to the die edge on every side, the die is 343.2 x 171.6 um
(58,893 um2), and this is the block's size in the accelerator. The core takes the whole rows and sites
that fit, 338.85 x 167.13 um, and the routed design of run r09 fills 53.3% of it less the keep-out.
The keep-out (25 x 25 um) is centred on the die's horizontal midline, a third of the die's width in
from the west edge, at (114.4, 85.8) um, and holds no cell and no wire below M8.

SRAMs are placed flush with the core edge, R0 or MY only, their pin edges facing logic:

==================  ==========================================  ====================================
SRAM                Place                                       Reason
==================  ==========================================  ====================================
Token ring          TB0 south-west, TB1 north west of the       none shares an x range with another
                    keep-out, TB2 north and TB3 south east of   or with the keep-out; TB0 and TB1
                    it                                          face one channel of ingest logic
Histograms          north edge beside the ingest                pins face each other across the
                                                                histogram logic
Workspaces          back to back on the south edge below TB2    under the sorter and tree builder
Code tables         north-east and south-east corners           beside the packer, one a lane
==================  ==========================================  ====================================

Tokens enter on the west edge, the coded stream leaves on the east edge, and every other port is on
the south edge. Signals use M2 to M7. M8 and M9 carry only the supply.

**Power grid.** The supply enters at bumps on a 50 um grid. The grid is centred on the die, the
first bump 21.6 um in from the west edge and 10.8 um up, so that four rows and seven columns fall on
the block. Counting columns from 0 at the west edge, the even columns carry VSS in the south and
north rows and VDD in the two middle rows, and the odd columns the reverse, 14 bumps of each net:

=============  ======  ======  ======  ======  ======  ======  ======
Row (y, um)    21.6    71.6    121.6   171.6   221.6   271.6   321.6
=============  ======  ======  ======  ======  ======  ======  ======
160.8          VSS     VDD     VSS     VDD     VSS     VDD     VSS
110.8          VDD     VSS     VDD     VSS     VDD     VSS     VDD
60.8           VDD     VSS     VDD     VSS     VDD     VSS     VDD
10.8           VSS     VDD     VSS     VDD     VSS     VDD     VSS
=============  ======  ======  ======  ======  ======  ======  ======

The pattern is the same under MX and MY, so every instance of the accelerator meets bumps of its own
nets. Every column feeds both nets, so the register files at the west and east edges have bumps of
both nets within about 50 um. With VDD and VSS in alternate columns, as first planned, the edge
columns were VDD only, the west and east strips lay 70 um from any VSS bump, and sign-off's drop
on VSS reached 2.66% at its SRAM load (run r11). Within a row each net has a bump every 100 um, and
the current of the cells between two bumps of one net travels up to 50 um sideways, which only M8
can carry. At about 1.1 W/mm2 (the workload's 50.3 mW, times the specification's 1.25, over
0.059 mm2) and 0.63 V, a 100 um wide band draws 0.17 mA for each um of height, and one strap pair of
width w at pitch p drops about 0.85 mV x p/w over those 50 um. M8 is therefore as dense as its
rules allow (2.0 um straps, the widest, at 1.0 um spacing, a VDD and VSS pair every 6 um), and M9
has 2.0 um straps in pairs every 6.67 um, an odd number of straps between two bump columns, so that
a strap of one net is centred under the even columns and a strap of the other under the odd ones.
In the south and north rows the strap under each bump is of the other net, so that strap is cut
with a 2 um gap midway to the next row (35.8 and 135.8 um up), and the segment under the bump takes
the bump's net, with its V8 cuts on that net's M8 straps. Every bump then lands on a strap of its own
net, all other straps run the full height, and the M9 pins of the abstract follow the segments.
Cutting every strap at those two lines instead, so that whole rows of bumps changed nets, took away
the vertical path on M9 between the rows and raised the VDD drop at the north-west register files
from 2.1% to 2.6% in a solve at sign-off's SRAM load (run r11). Below them the core has M1 and M2 rails, M5 straps every
10.8 um, 0.544 um M6 straps every 5.4 um and M7 every 10.8 um.

Every row, and so every stretch of rail between two macros or beside the keep-out, must pass under
an M5 strap of each net, and the grid step stops the flow where one does not. The histogram channel
is 16 um wide for that reason. With 12 um, the straps of one net fell inside the macros' halos, and
the rails in the channel reached that net only along their own length, so the SRAM clock buffer there
was the worst spot of the die (run r08). Each SRAM clock buffer is placed, within a few microns of
its SRAM's clock pins, where its rails are closest to a strap of each net, and no two share a rail
within 10 um.

An SRAM draws several times the current density of the logic, and a register file far more, so each
macro has its own M5, M6 and M7 straps over its M4 supply pins, joined to the core's M8: every 2.7 um
on M5 and M6 and 5.4 um on M7 over the SRAMs, every 1.6, 2.0 and 2.7 um over the register files.
The north-west corner holds both histogram register files, and its corner bump is VSS, so VDD drops
most there, in the channel between the two. At the specification's SRAM powers the worst drop is
1.67% (VSS) for the workload and 1.68% for BIST on all SRAMs, and 1.34% and 1.32% on VDD (run r12),
against 2.4%. At the SRAM powers that sign-off counts (the register files and 256x64 SRAMs at their
views' 4.7 and 2.4 mW) the same solve gives 2.17% on VDD and 1.72% on VSS, and sign-off's own check
2.05% and 1.69%. These figures rest on the typical-only SRAM views and are estimates.

Clocks, resets and modes
========================

=========  =======  ========================  =============  ===================================
Clock      Port     Functional period         Scan period    Contents
=========  =======  ========================  =============  ===================================
clk        clk      1.176 ns (850 MHz)        10 ns          everything but the two below
cfg_clk    cfg_clk  10 ns                     10 ns          register port front end
tck        tck      20 ns                     10 ns          TAP controller and its registers
=========  =======  ========================  =============  ===================================

The three clocks are mutually asynchronous in the functional and BIST modes. Every crossing is a
two-flop synchronizer, or data qualified by one, inside ``dhe_sync``. In scan shift and capture one
tester clock drives all three pins, so the three trees are timed together, crossings included.

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs, each with its own synchronizer, and act as
synchronous resets behind it, because the ASAP7 scan flop has no asynchronous reset. IEEE 1149.1
requires TRST* to act without ``tck``, so the TAP controller, its instruction register, TEST_SETUP,
the BIST request flop and the falling-edge ``tdo`` flops are asynchronous-reset flops cleared by
``trst_n``. These stay off the scan chains, and ``test_mode`` holds the TAP in Test-Logic-Reset.
What a reset of one domain alone does is given in *Ports, registers and test*.

=======  ===========  =========  =====================================  ========================================
Mode     test_mode    scan_en    Case analysis                          What is timed
=======  ===========  =========  =====================================  ========================================
func     0            0          BIST select 0                          functional paths
bist     0            0          none on the select (multicycle 16)     collars and sequencers at 850 MHz
shift    1            1                                                 chains and lockup latches, three trees
capture  1            0                                                 stuck-at capture of every path at 100 MHz
=======  ===========  =========  =====================================  ========================================

In the BIST mode the select itself is timed as a multicycle path of 16 cycles, because every SRAM
enable, functional or BIST, is held inactive for 16 cycles after each change of the select (BIST
start, end, abort and reset). The testbench asserts this hold at every SRAM wrapper.

Test
====

**Scan.** Every flop but the TAP state is a scan flop (SDFH, QN only, so chains invert) in 24 chains,
stitched in placement order after the first global placement, the longest within 2% of the
shortest. The spare cells (spare flops with their data input tied low, and small gates with tied
inputs) are the one exception to the rule that every cell serves the function. A block that is opened
below M1 for the last time needs them for later metal-only fixes, so the flow places them in clusters
over the standard-cell area after the first global placement, and the spare flops are stitched like
every other flop. Their count, kinds and spacing are in the integration notes. A ``DLLx1`` lockup
latch goes wherever a chain passes from one clock to another, and no chain ends on a synchronizer's
first stage. In ``test_mode`` the SRAM wrappers bypass the arrays so
that no unknown value reaches a scan flop, and the clock gates' test enable follows ``scan_en``.

Shift uses the common tester clock on all three clock pins. A capture pattern pulses exactly one of
``clk``, ``cfg_clk`` and ``tck``, because in the accelerator the three pins are fed by separate trees
whose relative skew no sign-off of this block can see. A crossing path is then never launched and
captured by one pulse.

**BIST.** March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) runs at 850 MHz on all ten
SRAMs at once, or on those that TEST_SETUP enables. Each SRAM reports done, fail and its first failing
address. The request comes from the TAP and is handled as *Ports, registers and test* describes.

**TAP.** IEEE 1149.1 with a 4-bit instruction register, IDCODE (version 2), BYPASS and the private BIST_RUN,
BIST_STATUS and TEST_SETUP registers. The accelerator chains the sixteen instances ``tdo`` to ``tdi``
on a shared ``tck``, ``tms`` and ``trst_n``.

Revisions
=========

Revision 1 is the design frozen at RTL freeze and signed off as release 1.1. Revision 2 is the
released design from release 1.2 on. It adds:

- the BLOCK_LIMIT register (index 0x0A), which sets the token limit of each block,
- the ID register and the TAP's IDCODE at version 2, so that software and the boundary-scan chain
  can tell the revisions apart.

Everything else is revision 1's: the token and output formats, the code construction, the header
latency rule, the short-block bound, the counters, BIST, the TAP's other registers, the outline,
pins, power grid and floorplan. The resets act as before, with two additions in the interface
document: ``rst_n`` returns BLOCK_LIMIT to 4,096, and a BLOCK_LIMIT write cut off by ``cfg_rst_n``
settles to one value. At the reset value of 4,096 revision 2 encodes every token stream exactly as
revision 1 does, and the token rate and workload figures of *Performance* are stated at that value.
A lower limit trades token rate, within the short-block bound, and compression for an earlier start
of each block's output. That trade is the purpose of the register.

Release 1.2 made revision 2 as an ECO on revision 1's routed layout, with the RTL and test changes
as patches in ``eco/``. From release 1.3 on, revision 2's RTL is ``rtl/`` and the flow lays it out
from synthesis on the same outline, pins, power grid and floorplan. Each change to the architecture
is reviewed as the plan was, before its RTL is written (*Design review*).
