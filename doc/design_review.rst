=============
Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second reading added S1 to S3,
and the review of the changed bump plan (run r11) added R14 to R16. Revision 2 (the BLOCK_LIMIT
register and the version 2 identifiers) was reviewed from the requirements and the changed
specification before its RTL patch was written, which added E1 to E7. E8 to E12 are the cases that
the change raised before that review, as the ECO was planned.
Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run
that covers it. Where the cover is a run that has not yet been made, the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 10 38 27 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - plan respin
     - With the token buffer split into two fixed halves, a full block followed by a stream-ending
       block of 904 tokens holds half A until the full block's codes have left, about 3,800 cycles
       after its last token. The token port then stalls for about 2,000 cycles with the output free,
       and 2,000-token streams run at 0.84 tokens a cycle.
     - The token buffer is one ring of 1,024 words, word w in SRAM w mod 4. Blocks start on a word
       boundary, and the port is ready while a free word and a cleared histogram exist. Full rate
       holds for blocks of at least the header time, and the specification bounds shorter ones.
     - Bench runs ``workload`` (``tokens_per_cycle``) and ``short_blocks`` (short blocks back to
       back, a one-token block after a full one).
   * - R2
     - blocks a target
     - The header of a 904-token block after a full one cannot leave within 2,048 cycles of its own
       last token, because the full block's codes leave first. No design that keeps stream order
       meets the literal reading.
     - Header latency counts from the later of the block's last token and the previous block's last
       code bit leaving. For full blocks at full rate the two readings agree.
     - Bench ``workload``: ``header_cycles`` over every block, stream ends included.
   * - R3
     - minor
     - With the code-table word at symbol mod 128, the canonical codes took 311 cycles instead of
       168, and the code-length row of the budget was 100 cycles against about 170 worked out step
       by step. The margin fell below 3%.
     - Table word = symbol / 3, three codes a cycle, beside the run-length coding. The budget is
       1,792 of 2,048 cycles.
     - The model's step table for the worst block, and the RTL's measured header time.
   * - R4
     - blocks a target
     - Forwarding by symbol: 'o' (111) then 'n' (110) share word 27, so 'n' reads the word before
       'o' has written it back. 'o' ends at zero, gets no code, and the output is corrupt. Symbols
       257 to 259 share a word with end-of-block.
     - Forwarding by word address against every update in flight, the youngest match winning.
     - Bench ``neighbours``: neighbouring symbols of one word in consecutive tokens, two short
       matches in a row.
   * - R5
     - blocks a target
     - Padding a sparse alphabet with symbols 0 and 1 gives two keys for symbol 0 on a zero page
       (only distance symbol 0 used). The distance code is incomplete and zlib rejects the stream.
     - The zlib padding rule: add ``max_code + 1`` while ``max_code < 2``, else symbol 0.
     - Model decode check with zlib. Bench ``sparse``: zero page, period-2 data, only distance
       symbol 1.
   * - R6
     - blocks a target
     - TRST* as a synchronous reset behind a synchronizer does nothing while ``tck`` is stopped. A
       TAP reset during BIST is ignored, and at power-up the BIST request can come up as 1 and hold
       the token port off.
     - The TAP controller, instruction register, TEST_SETUP and BIST request are asynchronous-reset
       flops on ``trst_n``, off the scan chains. ``test_mode`` holds the TAP in reset. ``trst_n``
       low at power-up is an integration rule.
     - Four-state reset simulation with ``tck`` still during ``trst_n``. Bench ``bist``: TAP reset
       during a run.
   * - R7
     - blocks a target
     - In capture mode one tester clock drives all three trees. Register-port data from cfg_clk
       arrives about 130 ps after the edge against about 318 ps of clk insertion, so hold fails by
       about 190 ps at SS, and a functional ``set_false_path -hold`` would hide it.
     - The capture constraints keep hold on the crossings, and hold is repaired with shift and
       capture loaded at SS and FF.
     - Sign-off hold slack in capture mode at FF and SS.
   * - R8
     - minor
     - BIST waits for an idle encoder, which never comes under sustained traffic.
     - The request closes the current block without BFINAL, holds the token port, lets the blocks in
       flight drain and then runs. BIST_STATUS shows waiting, running and done. A TEST_SETUP bit
       resets the encoder first.
     - Bench ``bist``: request in mid-traffic, traffic checked after the run.
   * - R9
     - plan respin
     - A run ends with a failing SRAM, then ``rst_n`` alone clears done, fail and address while the
       TAP's synchronized done still reads 1, so the next capture reads a pass.
     - ``rst_n`` stops a running BIST but keeps a finished run's results until the next start or the
       request dropping.
     - Bench ``bist``: ``rst_n`` between done and readback with a fault injected.
   * - R10
     - minor
     - A falling-edge ``tdo`` flop after a rising-edge flop in one chain takes the new bit at the
       first shift, so the chain is one bit short.
     - The falling-edge TAP flops stay off the chains with the rest of the TAP state.
     - Scan shift simulation: each chain's observed length equals its listed flop count.
   * - R11
     - plan respin
     - West of the keep-out only 85.8 um are free. TB0 and TB1 both with pins east need 96.5 um, a
       core 327 um wide (42.6% utilization).
     - TB1 is mirrored to face west and shares TB0's 15 um channel where they overlap in y. Its back
       faces the keep-out.
     - First placement run: congestion map and layout picture in ``runs/``.
   * - R12
     - limit too kind
     - The IR limit taken at the typical corner. At SS (0.63 V, 100 C) the fixed 25 mW of the SRAMs
       weighs 1.235 times more and leakage rises, so 2.4% at TT is about 2.7% at SS.
     - The limits fix the power corner at SS, over the workload's steady full-rate window.
     - Sign-off ``ir`` check, with the window named in ``signoff/dhe.toml``; ``make check-ir-drop``
       solves the workload and BIST at SS with the specification's SRAM powers.
   * - R13
     - minor
     - The cell ceiling of 100,000 lets a netlist of 140,000 cells pass the size check against a
       plan of about 50,000.
     - None in the limits, which keep the ceiling against the swing of synthesis settings alone.
       ``SORT_WIDTH`` is set from the first count, and the placed cell count is reported against
       50,000.
     - Placed cell count in the README's target table.
   * - S1
     - blocks a target
     - The BIST select drives the collar muxes of all ten SRAMs across the core, but case analysis
       fixes it in the functional and BIST modes, so its own path is timed only at 10 ns. A select
       that takes 3 ns to settle signs off clean, yet the first writes after a change (histogram
       clear after a reset in mid-BIST, first w0 of a run) go to the wrong port, and RTL and
       zero-delay simulation both pass.
     - Every SRAM enable, from both ports, is held off for 16 cycles after each select change
       (start, end, abort and reset). The BIST mode sets no case analysis on the select and times it
       as a multicycle path of 16 cycles.
     - Assertion in each SRAM wrapper that no enable reaches the SRAM within 16 cycles of a select
       change, which fails the bench when the hold is cut to six cycles. Sign-off slack in the BIST
       mode.
   * - S2
     - blocks a target
     - Forwarding by word address alone carries counts across the histogram swap. With every token
       a 258-byte match at distance 1 (symbol 285), the next block's first update hits the previous
       block's last one still in flight, so its count starts at 4,097. After 16 blocks the 16-bit
       count wraps to 0 and symbol 285 gets no code.
     - Each update carries its histogram number, and forwarding matches on histogram and word
       address.
     - Bench ``neighbours``: three full blocks of identical matches in one stream, checked bit for
       bit, so a wrong count shows at the first swap as wrong code lengths.
   * - S3
     - blocks a target
     - Capture hold across the three clocks rests on equal arrival at the three pins. In the
       accelerator the pins are fed by separate trees. With cfg_clk 200 ps early, a capture pulse
       launches the request flop's new value into the clk synchronizer before the clk edge, and good
       dies fail. The check lies between two clock pins inside the macro, so no timing model shows
       it to the top.
     - Each capture pattern pulses exactly one of the three clocks. Shift keeps the common clock.
       The specification, the chain description and the integration notes state the rule.
     - Rule in the specification (Test) and the integration notes. Not a run.
   * - R14
     - blocks a target
     - With VDD and VSS in alternate bump columns, the edge columns are VDD only, and the west and
       east strips lie about 70 um from any VSS bump. At sign-off's SRAM load (the register files at
       their views' 4.7 mW) the VSS drop beside the north-west register files is 2.66% against 2.4%.
     - Every column feeds both nets: VSS at the south and north rows of the even columns and at the
       middle rows of the odd ones, the same under MX, MY and R180. The M9 strap under each bump of
       the other net is cut into an island of the bump's net, and all other straps run the full
       height.
     - Sign-off's IR check on the r11 layout; ``make check-ir-drop`` at the specification's and at
       sign-off's SRAM powers.
   * - R15
     - blocks a target
     - The integration notes still gave the alternate columns. An accelerator built from them puts
       VDD on the bump at (21.6, 10.8) um, which now lands on a VSS island, and shorts the supplies
       at 14 bumps.
     - The integration notes give the bump table of the specification and state that every
       instance needs the same pattern.
     - Integration notes (Supply and IR drop). Not a run.
   * - R16
     - minor
     - With another row pattern (``VDD VSS VSS VDD``) the islands of two neighbouring rows leave an
       inverted 2 um segment of the strap's own net between them, which touches both islands. The
       grid step's bump check looks only for a strap of the bump's net and passes it.
     - Islands of neighbouring rows join into one segment, an empty segment stops the grid step,
       and a check stops it where M9 segments of the two nets touch.
     - Grid step run with three row patterns (clean) and with the cut gap set to zero (the touch check
       stops it), run r11.
   * - E1
     - minor
     - A BLOCK_LIMIT write of 9 over 512 cut off by ``cfg_rst_n`` between ``cfg_req`` and
       ``cfg_ack``. The window rule only ends at ``cfg_ack``, which never comes, so no later block
       boundary could be checked. A host that drops ``cfg_wdata`` to 0 with the reset could let the
       clk side take a mix of the two values (8 or 1).
     - The host holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` while ``cfg_req`` is high and
       ``cfg_ack`` low, also in ``cfg_rst_n``. The cut-off write settles to the old or the new value
       within three ``cfg_clk`` cycles of ``cfg_rst_n`` rising, and later blocks use the value read
       then. The new value holds until the next write or ``rst_n``.
     - Bench run ``resets`` (revision 2 part): ``cfg_rst_n`` across a BLOCK_LIMIT write, a read
       after the release, and the next blocks' sizes found from the output.
   * - E2
     - blocks a target
     - The integration notes gave IDCODE ``32'h1DE50001`` and chains of 866 or 867 flops, and nothing
       said that the hand-off views come from the ECO layout. A BSDL written from ``rtl/`` carries
       version 1 and its own check passes, while every revision 2 instance answers version 2.
     - The specification (Revisions) states that the views of release 1.2 on are built from the ECO
       layout and the patched sources. The integration notes give the version 2 values and the new
       chain lengths.
     - ``make views`` on the ECO layout, with a BSDL and a procedure of version 1 as bad cases that
       must fail against the ECO netlist; the TAP chain bench on sixteen ECO netlists.
   * - E3
     - minor
     - Stitching new flops only beside the cells they sit among puts the 13 BLOCK_LIMIT flops and a
       few spares into one chain of 867, which makes 884, 2.08% over the shortest chain of 866.
     - Each new or spare flop goes into the nearest chain that still has room, so the longest chain
       stays within 2% of the shortest.
     - Chain check of the ECO layout (``check_floorplan.py --stitched``) and its scan shift
       simulation.
   * - E4
     - minor
     - Spare flops and gates serve no function of revision 2, against the rule that every cell serves
       the function.
     - The specification (Test) states the spare cells as the one exception and why, and the
       integration notes give their count, kinds and spacing.
     - Specification and integration notes. Not a run.
   * - E5
     - minor
     - At a limit of 512 the short-block bound gives 0.25 tokens a cycle with the output free, and
       "full blocks" in the workload and header rules could be read as blocks at their limit. The
       Revisions section also called the resets unchanged.
     - The token rate and the workload figures are stated at the reset value of 4,096, and a lower
       limit trades rate within the bound. Revisions names the two reset additions.
     - Bench ``workload`` at 4,096 (1.0, header latency within 2,048), and case ``workload_512`` in
       bench ``short_blocks`` held to the bound and the header rule.
   * - E6
     - minor
     - Already in revision 1: a BIST run with TEST_SETUP bit 10 while a beat waits on a stalled
       output drops the beat, so ``m_axis_tvalid`` falls without a transfer, which the port rules did
       not allow.
     - The interface document names the encoder reset as the one exception to the output rule.
     - Bench ``bist``: the bit-10 run with the output stalled, at 4,096 and (case ``limit_one``) at a
       limit of 1.
   * - E7
     - minor
     - Already in revision 1: after a bit-10 run the tokens continue into a new output stream, and a
       match that reaches back before the reset cannot be decoded.
     - The interface document requires the token source to start a new stream after an encoder
       reset.
     - Interface document. The bench's runs after a bit-10 run start new streams.
   * - E8
     - blocks a target
     - A first token that waits in the ingest FIFO for a free histogram while BLOCK_LIMIT is
       written would take the new value if the ingest read the register at the block's start, which
       breaks the window rule at the ports for a token taken before ``cfg_req`` rose.
     - The limit is taken with each token as it enters the ingest FIFO and travels with it, and the
       open block keeps the limit of its first token.
     - Bench ``registers`` (revision 2 part): writes in mid-stream and while both histograms are
       held and a first token waits, boundaries found from the output and held to the window.
   * - E9
     - blocks a target
     - A BIST request at a limit of 1, and a bit-10 run at a limit of 1 with the output stalled: the
       BIST close must find no open block, and the encoder reset clears the datapath, so a limit kept
       in the datapath would return to 4,096.
     - BLOCK_LIMIT lives with the registers, which only ``rst_n`` resets, and a limit of 1 closes
       every block on its first token, so the BIST close has nothing to close.
     - Bench ``bist`` (cases ``limit_bist`` and ``limit_one``): BIST at limits 1 and 9 with blocks
       queued and a bit-10 run at 1 with the output stalled, each followed by traffic checked bit for
       bit and a read of BLOCK_LIMIT.
   * - E10
     - blocks a target
     - ID and IDCODE are constants that synthesis folds into the register read multiplexer and the
       TAP's capture multiplexer, so no tie cell can be changed. An ECO that only touches the new
       register would leave version 1 in both.
     - The ECO brings in the cones of the read data register and the TAP's data shift register like
       any other change. The hand-off BSDL and procedures are written from the patched TAP source.
     - Equivalence of the ECO netlist with the patched RTL; bench ``registers`` and ``tap`` and the
       TAP chain bench on the ECO netlist; the views' readers against the patched sources.
   * - E11
     - minor
     - Spare flops that are unclocked and off the chains would break the rule that every flop but the
       TAP state is a scan flop on a chain, and the chain check would fail them.
     - Spare flops are scan flops like any other: data input tied low, scan enable and a nearby clk
       leaf connected, no dont_touch, stitched into the chains and counted in the balance, and listed
       with the new flops under the frozen clock tree's exceptions.
     - Chain check and scan shift simulation of the ECO layout.
   * - E12
     - minor
     - Sign-off's DRC draws 126 of the die's 630 windows, and the ECO's edits are local and scattered,
       so one draw may miss every window that the ECO touched.
     - Two more draws with other seeds on the ECO layout, and a count of the windows holding an added,
       removed or resized cell or a rerouted wire that the three draws covered.
     - The ECO's run record.
