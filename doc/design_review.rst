=============
Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second reading added S1 to S3,
and the review of the changed bump plan (run r11) added R14 to R16.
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
