==========================
Ports, registers and test
==========================

This page gives what is seen at the ports of ``dhe``: the streams, the register port, the TAP and
BIST, and the resets. Bit-level stream contents are in the specification.

Ports
=====

=====================  ===  =====  ========  ==============================================
Port                   Dir  Width  Clock     Meaning
=====================  ===  =====  ========  ==============================================
clk                    in   1                encoder clock, 850 MHz
rst_n                  in   1      async     encoder reset, low active
s_axis_tdata           in   32     clk       token
s_axis_tvalid          in   1      clk       token valid
s_axis_tlast           in   1      clk       last token of a stream
s_axis_tready          out  1      clk       token taken when high with tvalid
m_axis_tdata           out  64     clk       coded bits, least significant bit first
m_axis_tkeep           out  8      clk       valid bytes, all ones but on a stream's last beat
m_axis_tvalid          out  1      clk       beat valid
m_axis_tlast           out  1      clk       last beat of a stream
m_axis_tready          in   1      clk       beat taken when high with tvalid
cfg_clk                in   1                register port clock, 100 MHz
cfg_rst_n              in   1      async     register port reset, low active
cfg_req                in   1      cfg_clk   request, four-phase
cfg_we                 in   1      cfg_clk   1 for a write
cfg_addr               in   8      cfg_clk   register index
cfg_wdata              in   32     cfg_clk   write data
cfg_rdata              out  32     cfg_clk   read data, valid while cfg_ack is high
cfg_ack                out  1      cfg_clk   acknowledge, four-phase
tck                    in   1                TAP clock, 50 MHz
trst_n                 in   1      async     TAP reset, low active
tms                    in   1      tck       test mode select, sampled on the rising edge
tdi                    in   1      tck       test data in, sampled on the rising edge
tdo                    out  1      tck       test data out, changes on the falling edge
tdo_en                 out  1      tck       high while tdo is driven (Shift-IR, Shift-DR)
test_mode              in   1      static    1 in scan shift and capture
scan_en                in   1      clk       1 in scan shift
scan_in                in   24     all       scan chain inputs
scan_out               out  24     all       scan chain outputs
=====================  ===  =====  ========  ==============================================

Token and output streams follow the AXI4-Stream rules: a transfer happens in a cycle in which valid
and ready are both high, and ``m_axis_tvalid``, once high, stays high with its data stable until the
beat is taken. ``s_axis_tready`` may change in any cycle. The block never waits for
``s_axis_tvalid`` before raising ``s_axis_tready``, nor for ``m_axis_tready`` before raising
``m_axis_tvalid``. An encoder reset (``rst_n``, or a BIST run with TEST_SETUP bit 10) is the one
exception to the output rule: it drops a beat that is waiting, so ``m_axis_tvalid`` falls without a
transfer, and the next beat starts a new stream.

Register port
=============

The register port uses a four-phase handshake on ``cfg_clk``:

1. The host sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds them
   stable until ``cfg_ack`` rises, and in any case while ``cfg_req`` is high and ``cfg_ack`` low, also
   in ``cfg_rst_n``.
2. The block performs the access in the clk domain and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the data while ``cfg_ack`` is high. For a write and while ``cfg_ack`` is low,
   ``cfg_rdata`` is zero.
3. The host drops ``cfg_req``. The block then drops ``cfg_ack``, and a new request may start in the
   cycle after ``cfg_ack`` is seen low.

With both clocks running and neither domain in reset, ``cfg_ack`` rises within 12 ``cfg_clk`` cycles
of ``cfg_req`` and falls within 12 cycles of ``cfg_req`` falling. A read takes its value in a single
clk cycle. An access to an address that the map does not list completes normally, reads zero and
writes nothing.

========  ================  ====  =============================================================
Index     Name              Kind  Contents
========  ================  ====  =============================================================
0x00      ID                RO    ``32'h44484502`` (block code and version 2)
0x01      CONTROL           RW    bit 0 COUNT_CLEAR: write 1 to clear the counters and
                                  HEADER_MAX, reads 0; other bits read 0
0x02      STATUS            RO    bit 0 idle, bit 1 clearing, bit 2 bist_hold, bits 6:4 blocks in
                                  flight (closed blocks whose end-of-block code has not entered the
                                  packer), other bits 0
0x03      SCRATCH           RW    32 bits with no effect
0x04      TOKENS_IN         RO    tokens taken on s_axis
0x05      BLOCKS_OUT        RO    blocks whose end-of-block code has entered the packer
0x06      BYTES_OUT         RO    bytes taken on m_axis (the count of ones in tkeep of each beat)
0x07      STALL_CYCLES      RO    cycles with m_axis_tvalid high and m_axis_tready low
0x08      HEADER_LAST       RO    header time of the latest block, in cycles (below)
0x09      HEADER_MAX        RO    largest header time since the last clear
0x0A      BLOCK_LIMIT       RW    bits 12:0 the token limit of a block, 1 to 4,096 (reset 4,096);
                                  other bits read 0
========  ================  ====  =============================================================

The counters at 0x04 to 0x07 wrap at 2^32. The header time is counted inside the block, from the later
of the cycle in which the block's last token is taken (for a block closed by a BIST request, the cycle
in which the request closes it) and the previous block's end-of-block code entering the packer, to the
header's last bits entering the packer. It differs from the header latency at the ports where bits
wait in the packer for a full beat. For a block that is offered to an idle encoder, with the output
never stalled, the header time depends only on the block. ``idle`` is 1 when no token is held, no block
is in flight and the packer holds no beat to send (a stream's last beat included). ``clearing`` is 1
while the histograms are cleared after a reset or a BIST run. ``bist_hold`` is 1 while a BIST run holds
the token port.

BLOCK_LIMIT sets how many tokens a block may hold (see the specification's *Blocks and streams*).
A block uses the limit in force when its first token is taken at ``s_axis``, and keeps it until it
closes. No port shows the ``clk`` cycle of a register write, so a write takes effect as follows at
the ports:

- every block whose first token is taken before ``cfg_req`` of the write rises uses the old value,
- every block whose first token is taken after ``cfg_ack`` of the write rises uses the new value,
  until the next write or ``rst_n``,
- a block whose first token is taken in between may use either.

A block that is open when its limit is lowered below its token count is not closed by the write:
it keeps its own limit. A write of 0, or of a value above 4,096 (bits 31:13 not all zero included),
is ignored: it is acknowledged as any write, and the register keeps and reads back its old value.
BLOCK_LIMIT returns to 4,096 on ``rst_n`` only. ``cfg_rst_n``, ``trst_n`` and a BIST run, with or
without the encoder reset of TEST_SETUP bit 10, leave it as it is, and the first block after the run
uses it.

Requests that meet on one register resolve as follows:

- A COUNT_CLEAR and a counter event in the same clk cycle: the clear wins and the event is not
  counted. The same holds for HEADER_MAX.
- A read and a counter event in the same cycle: the read returns the value before the event.
- Only one register access is ever in flight, because of the four-phase handshake, so two accesses
  never meet.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads ``4'b0001``.
Test-Logic-Reset selects IDCODE. The block has no boundary-scan register, because it sits inside the
accelerator and has no pins of its own. Codes that the table does not list select BYPASS.

=======  ============  =====  ==============================================================
Code     Instruction   Bits   Data register
=======  ============  =====  ==============================================================
0001     IDCODE        32     ``32'h2DE50001``: version 2, part number ``16'hDE50``,
                              manufacturer field zero, bit 0 one
1000     BIST_RUN      1      the BIST request; Update-DR loads it, Capture-DR reads it back
1001     BIST_STATUS   104    read only; captured at Capture-DR (layout below)
1010     TEST_SETUP    16     bits 9:0 SRAM enables (reset ``10'h3FF``), bit 10 encoder reset
                              before BIST (reset 0), other bits read 0. Taken when the BIST
                              request rises, so a load during a run acts at the next run
1111     BYPASS        1      captures 0
=======  ============  =====  ==============================================================

Data registers shift least significant bit first (bit 0 leaves on ``tdo`` first). ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is high in Shift-IR and Shift-DR and
``tdo`` is 0 elsewhere. The manufacturer field of IDCODE is set by the accelerator's integration.

BIST_STATUS layout, with SRAM index i as below:

========  ===================================================================
Bits      Field
========  ===================================================================
0         waiting: the request is seen and the encoder is draining
1         running
2         done
3         fail in any enabled SRAM (valid when done)
13:4      done, one bit a SRAM (bit 4 + i)
23:14     fail, one bit a SRAM (bit 14 + i)
103:24    first failing address, eight bits a SRAM (bits 24 + 8i to 31 + 8i)
========  ===================================================================

============  ========================================
SRAM index    SRAM
============  ========================================
0 to 3        token ring, word w mod 4 (u_token_ram0 to u_token_ram3)
4, 5          histograms (u_hist_ram0, u_hist_ram1)
6, 7          workspace (u_work_ram0, u_work_ram1)
8, 9          literal/length code tables of lanes 0 and 1 (u_code_ram0, u_code_ram1)
============  ========================================

For the 128-word SRAMs bit 7 of the address is 0. Fail and address fields of an SRAM that did not
fail, or was not enabled, read 0. The status fields cross from clk to tck through synchronizers: the
per-SRAM fields only change while done is 0, so they are read once the synchronized done is 1.

BIST sequence
=============

1. The TAP loads BIST_RUN with 1. The request crosses to clk.
2. On the rising edge of the synchronized request, the block becomes *waiting* and holds
   ``s_axis_tready`` low. The ingest closes the current block, if it holds a token, as on
   ``s_axis_tlast`` but without BFINAL, once the tokens that it holds have been counted into its
   histogram. A request that drops before then may leave the block open. The blocks in flight drain to
   the output. Output bits of the open stream that do not fill a beat stay in the packer. If TEST_SETUP
   bit 10 is set, the encoder is reset at once instead, for an output that never drains: tokens and
   output bits held in the block are dropped as on ``rst_n``, and the next output beat starts a new
   stream. The registers keep their values. The token source must then start a new stream too, because
   the tokens that follow may not refer back to data that was dropped, or the new output stream does
   not decode.
3. Once the encoder is idle the run starts (*running*): the SRAM select changes, every SRAM enable is
   held off for 16 cycles, and March C- runs on the enabled SRAMs. At the end the select changes back
   and the enables are held off for 16 cycles again.
4. The histograms are cleared (128 cycles), and *done* is set with the results.
5. The block stays held with its results until the TAP drops the request, or until ``rst_n``. When
   the request drops, done and the results clear, and ``s_axis_tready`` returns. The stream that was
   open continues.

A new run starts only on a rising edge of the synchronized request that the clk side has seen, so a
request that is still high after a reset does not start a second run. A request that is high when
``rst_n`` ends starts no run, even one that rose during the reset. To start one, the TAP loads
BIST_RUN with 0 and then 1.

Resets
======

Each domain has its own reset. No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are low, and ``tdo_en`` is low.

===========  ========  =========================================================================
Reset        Domain    A reset of this domain alone
===========  ========  =========================================================================
rst_n        clk       Encoder, registers and BIST sequencer return to idle. Tokens and output
                       bits held in the block are dropped, and the next output beat starts a new
                       stream. ``s_axis_tready`` and ``m_axis_tvalid`` are low. Counters,
                       SCRATCH, HEADER_LAST and HEADER_MAX clear, and BLOCK_LIMIT returns to
                       4,096. After the synchronizer releases, every SRAM enable is held off for
                       16 cycles, then both histograms are cleared (128 cycles) before the first
                       token is taken. A register request waits, unacknowledged, until the clear
                       ends. A running BIST stops. A finished run's results stay until the next
                       start or until the TAP drops the request, while the token port opens
                       after the clear.
cfg_rst_n    cfg_clk   The front end drops its request and ``cfg_ack``. The clk side finishes an
                       access that it had started and returns to idle when it sees the request low,
                       and a new request waits, unacknowledged, until it has (with ``clk`` stopped,
                       until ``clk`` runs). A request that was not yet acknowledged is lost and must be repeated. A write
                       that the clk side had started takes effect, so a BLOCK_LIMIT write cut off by
                       ``cfg_rst_n`` leaves the old or the new value. Which one is settled within
                       three ``cfg_clk`` cycles of ``cfg_rst_n`` rising, and every block whose first
                       token is taken after that uses the value that a read then returns.
trst_n       tck       The TAP goes to Test-Logic-Reset at once, with or without ``tck``, with
                       IDCODE selected and TEST_SETUP at its reset value. The BIST request
                       drops, so a running BIST stops, the block resumes traffic as in step 5,
                       and BIST_STATUS reads not done. Test-Logic-Reset reached with ``tms``
                       does the same at the next rising edge of ``tck``.
===========  ========  =========================================================================

``trst_n`` must be low at power-up, or the TAP must be reset by five ``tck`` cycles with ``tms``
high, before BIST can be trusted. ``rst_n`` and ``cfg_rst_n`` are asserted for at least two cycles of
their clocks.
