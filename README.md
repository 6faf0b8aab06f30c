# Flumendosa-DHE

Flumendosa-DHE is the dynamic Huffman block encoder of a Deflate engine. It takes literal and
length/distance tokens at one per cycle, builds the three Huffman codes of each block of up to 4,096
tokens, and sends RFC 1951 dynamic blocks on a 64-bit AXI4-Stream. It is one hard macro, `dhe`, in
ASAP7 at 850 MHz, with ten SRAMs, full scan, March C- BIST on every SRAM and an IEEE 1149.1 TAP, and
the accelerator places it sixteen times. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

<img src="runs/r16_routed.png" width="600" alt="Routed dhe of release 1.3, signal layers M2 to M7">

The picture shows the signal layers of release 1.3's layout (run r16): the four token SRAMs around
the keep-out (the empty square), the histogram and code-table register files at the west and east
edges and the workspace SRAMs on the south edge. Release 1.2's ECO layout is
[runs/r14_eco_routed.png](runs/r14_eco_routed.png), release 1.1's
[runs/dhe_routed.png](runs/dhe_routed.png).

## Releases

Releases are named by their commit.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | `055a9f9`, record `298b90e` | SIGNOFF OPEN: power and IR drop open (release run r10) | first release |
| 1.1 | `5c8523a` | SIGNOFF PASS (release run r13, also with the release bars) | the bump pattern and the limits' SRAM power entries (r11), the register port fix and the stronger bench (r12, s03), two bench tests from the seed 17 draw (r13) |
| 1.2 | `2290c9b` | SIGNOFF PASS for both configurations, release 1.1's and the ECO's (release run r15, also with the release bars) | revision 2 as an ECO on release 1.1's layout: BLOCK_LIMIT (0x0A), ID and IDCODE at version 2, 1,056 spare cells (r14) |
| 1.3 | `f99336a`, record in the commit that adds run r16 | SIGNOFF PASS (release run r16; with the release bars and held to its record, r17) | revision 2 with five RTL mends (register counters over a BIST encoder reset, tokens held up after a short header, the register port across `cfg_rst_n` with `clk` stopped and across `rst_n`, a one-cycle reset in BIST), laid out anew from `rtl/` with 968 spare cells placed by the flow |

The power and IR rows that kept 1.0 open were listed as faults of the sign-off command. Their cause
was the limits' SRAM power entries below zero, which the power check does not take, as its help
states. The corrected limits give entries above zero, and with them both checks run (run r11).

## Verdict

Release 1.3 (commit `f99336a`) is signed off. It is revision 2 with five mends of its RTL, laid out
from `rtl/` by the flow on the same outline, pins, power grid and bumps. A clean checkout beside the
locked limits built the layout, ran the project's checks (`make signoff-checks`) and the hand-off
views, and ran the whole sign-off of `signoff/dhe.toml` with `--record`, which ended with
**SIGNOFF PASS**: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge, the record because a `--record` run writes it
([runs/r16_release.rst](runs/r16_release.rst)). The figures that it wrote to `runs/signoff.csv` are
committed with run r16's record. The commits after `f99336a` change only documents, records and
text of the sign-off configurations, and make the `resets` run's sweep of `clk` stops stricter (it
counts the stops from the `cfg_clk` edge that takes the request, so that it meets every state of the
clk side). A clean checkout of `ab6d11c`, with that sweep, rebuilt the same layout (routed DEF and
netlist byte for byte) and ran the whole sign-off with the release bars and without `--record`:
**SIGNOFF PASS**, `release: true`, 29 checks passed, the record check 23 of 23 against r16's rows,
and every figure equal to r16's but the RTL simulation's wall time. Six more DRC draws (seeds 3, 5,
7, 11, 13 and 17) passed on the same layout ([runs/r17_release_bars.rst](runs/r17_release_bars.rst)).

Release 1.2's ECO scripts and patches stay in `eco/`, with its sign-off configuration
`signoff/dhe_eco.toml`; they are no part of the build or CI and run at commit `2290c9b`. The
configuration's crossing reasons for `trst_n` and TEST_SETUP are those of `signoff/dhe.toml`, which
hold for both revisions' TAP and BIST sequencer.

Release 1.2 (commit `2290c9b`) is signed off. It is revision 2, made as an ECO on release 1.1's
routed layout. A whole `make signoff` from a clean checkout beside the locked limits rebuilt release
1.1's layout byte for byte, made the ECO on it, ran the project's checks and built the hand-off
views on the ECO layout, and ran both sign-off configurations: `signoff/dhe.toml` (release 1.1's
layout) ended with **SIGNOFF PASS**, 29 checks passed with its record, and `signoff/dhe_eco.toml`
(the ECO layout, the patched RTL and bench, and a frozen comparison with release 1.1's layout)
ended with **SIGNOFF PASS**, 30 checks passed with its record; antenna, rebuilt, levels and faults
had nothing to judge in either, and frozen nothing in the first
([runs/r15_release.rst](runs/r15_release.rst)). Every figure of the ECO configuration equals that of
run r14, which wrote its record ([runs/r14_eco.rst](runs/r14_eco.rst)), and release 1.1's
configuration passed its record of r12. A second clean-checkout run of the same commit applied the
release bars (`signoff run --release` on both configurations), and both ended with SIGNOFF PASS and
`release: true`, every sign-off figure unchanged (r15, section Release bars). The commits from
`2290c9b` to `20f304a` changed only documents, records and `eco/drc_windows.py`.

Release 1.1 (commit `5c8523a`) is signed off. A whole `make signoff` from a clean checkout beside
the locked limits ended with **SIGNOFF PASS**: 29 checks passed, the record against
[runs/signoff.csv](runs/signoff.csv) included, and five had nothing to judge (frozen, antenna,
rebuilt, levels, faults). The project's checks (`make signoff-checks`) and the hand-off views' checks
passed in the same run ([runs/r13_release.rst](runs/r13_release.rst)). Its layout is byte for byte
that of run r12, which wrote the record. A second clean-checkout run of the same commit applied the
release bars (`signoff run signoff/dhe.toml --release`) and also ended with SIGNOFF PASS, every
sign-off figure unchanged (r13, section Release bars).

The commits from `5c8523a` to `2290c9b` changed no file of revision 1's RTL, constraints or layout scripts: they
add the reading of the BSDL and the STIL by outside parsers to `make views` (run s04), with the
BSDL's empty BOUNDARY_REGISTER statement, revision 2 as patches in `eco/` with its ECO stages and its
own sign-off configuration (r14), and records. `make layout` at `2290c9b` still rebuilt release
1.1's final database byte for byte (r14).

## Targets and results

Figures of release 1.3 from the release run r16 (commit `f99336a`): the layout, the project's checks
and views, and a whole sign-off run with record, all from a clean checkout. Figures without a
sign-off check come from the flow and the project's own checks in the same run. Timing, power and
IR drop rest on the typical-only SRAM views, so those figures are estimates. Release 1.2's figures
are in [runs/r15_release.rst](runs/r15_release.rst), release 1.1's in
[runs/r13_release.rst](runs/r13_release.rst).

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Setup at SS, func and bist, 850 MHz | slack >= 0 | +110.2 ps (78 of 78 items) | sign-off |
| Hold at SS and FF, all modes | slack >= 0 | +7.97 ps at FF | sign-off |
| Clock slew at register pins | <= 60 ps at TT | 41.0 ps (44 of 44 items) | sign-off |
| Slew, capacitance | Liberty limits | 25 of 25 items | sign-off |
| Token rate, sustained workload at BLOCK_LIMIT 4,096 | 1.0 token/cycle | 1.0 | sign-off |
| Header latency | <= 2,048 cycles | 1,573 (worst workload block); 1,566 at BLOCK_LIMIT 512 | sign-off |
| Token rate at BLOCK_LIMIT 512 | short-block bound (0.25 with the output free) | 0.366 | bench, printed |
| Tokens after each header | two a cycle | every unstalled run of the bench, late_tables included | bench |
| Gate-level bench, BIST read through the TAP included | every run passes | 24 of 24 items on both netlists | sign-off |
| BIST procedure and sixteen-instance TAP chain on the final netlist | pass | pass, with and without a failing SRAM | own check |
| Size | about 50,000 cells planned (limit 100,000) | 90,285 synthesized, 105,122 placed besides taps and fillers (968 spare cells among them), SRAMs not counted | sign-off |
| SRAMs | 10 | 10 | sign-off |
| Outline | 2:1, die 58,700 to 59,100 um2 | 343.2 x 171.6 um die, 58,893 um2 | sign-off |
| Utilization | 53% of the core less the keep-out | 53.4% (own check) | own check |
| SLVT share | <= 32% of cells | 1.6% (1,671 of 105,122) | own check |
| Scan | 24 chains within 2% | 24 chains of 873 or 874 flops, 6 lockup latches; shift simulation of the final netlist passes | own check |
| Spare cells | 1% of the logic cells | 968 in 88 clusters on a 19.9 um grid | flow |
| Routing | signals M1 to M7 | M2 to M7, no marker | sign-off |
| Power, workload | (none) | 56.81 mW at SS, SRAMs at the views' power plus the limits' entries | sign-off |
| Static IR drop at sign-off's SRAM load | <= 2.4% at SS | 1.84% VDD, 1.75% VSS (2 of 2 items) | sign-off |
| Static IR drop, workload, specification's SRAM powers | <= 2.4% at SS | 1.53% VSS, 1.09% VDD | own check |
| Static IR drop, BIST on all SRAMs | <= 2.4% at SS | 1.55% VSS, 1.08% VDD; BIST draws 44.47 mW against the workload's 50.52 mW | own check |
| Clock-domain crossings | every one named | 16 of 16 items | sign-off |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | sign-off |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30 and 19 of 20 caught (default draw) | sign-off |
| Equivalence, final netlist to RTL | proved | 6 of 6 items; rtl proof 6 of 6 | sign-off |
| DRC, LVS | clean | both pass (DRC on 126 of the die's 630 windows by the default draw; seeds 3, 5, 7, 11, 13 and 17 pass too, and five of them cover 312 windows between them, r17) | sign-off |
| Timing models against the block | within 5 ps on every port | 4.73 ps at SS, 3.99 ps at FF (8 of 8 models) | own check |
## Hand-off views

The hand-off views are built, not committed. `make views` writes and checks every view in
`build/views/`. From a clean checkout on 15 cores, `make layout` took 14 minutes, the project's
checks 11 and a half and the views 6, and the whole sign-off run 1 h 33 min beside the checks and
views (release run r16); in r17 the checks took 8 min 24 s, the views 5 min and the sign-off run with
the release bars 1 h 15 min, its first twelve minutes beside two DRC draws:

| File | Contents |
|---|---|
| `dhe.gds` | layout, with the SRAMs as empty cells of their names, which the accelerator merges by name |
| `dhe.lef` | abstract: outline, pins on their edges and layers, obstructions on M1 to M7 except the keep-out |
| `dhe_MODE_CORNER.lib` | timing model for each mode (func, bist, shift, capture) at SS and at FF, each checked against the block |
| `dhe.spef` | parasitics of the routed design (the kit's extraction rules hold one process model) |
| `dhe.v`, `dhe_pg.v` | netlist for simulation, and netlist with supplies for LVS |
| `dhe_MODE.sdc` | standalone constraints of each mode |
| `dhe_scan_cells.csv`, `dhe_scan.stil`, `dhe_scan.def` | scan chains in shift order, as STIL structures and as a DEF SCANCHAINS section |
| `dhe.bsdl`, `dhe_bist_*.svf` | TAP instructions and registers, and BIST procedures with the expected results of a good die and of one failing SRAM |
| `dhe_ir.rst`, `dhe_ir.png` | IR drop report of both loads and of the workload at sign-off's SRAM powers, with their drop maps |

## Known limitations

- Every timing, power and drop figure through an SRAM is an estimate: the kit's SRAM views are
  typical only, and their power is either the specification's assumption or, in sign-off, the
  views' clock-pin figure, which is above the specification's 1.5 mW for the 256x64 SRAMs and the
  register files.
- The block is about twice the planned 50,000 cells, most of it flops in the header builder and the
  sorter's merge queues; the specification states the measured count and why.
- Mutants that survive: the default draw on release 1.3 leaves two in the SRAM wrappers (a bypass
  data bit of a register file and a workspace SRAM's enable, r16). On earlier commits the other draws read
  (seeds 7, 11, 13, 17 and 19) pass both bars with survivors whose reasons are listed in
  [runs/s03_mutant_draws.rst](runs/s03_mutant_draws.rst). The two survivors of seed 17 that called
  for bench tests are now caught by the `resets` run (`cfg_ack` with `clk` stopped across
  `cfg_rst_n`) and the `bist` run (a BIST request raised again while an aborted run winds down):
  the seed 17 draw on the release commit catches 28 of 30 and 17 of 20, against 27 and 16 before
  (run r13).
- Sign-off's DRC draws 126 of the die's 630 windows. On release 1.3's layout the default draw (r16,
  r17) and the draws of seeds 3, 5, 7, 11, 13 and 17 (r17) passed; seeds 3 to 13 cover 312 windows
  between them, the default draw and seed 17 could not be counted into the union, and the rest of
  the die was not checked by the deck. Earlier layouts passed the same two draws (runs r12 and r14).
- The BSDL and the STIL are read by outside parsers (`make views`, run s04), but not by an ATPG tool
  or a checker of the test standard's rules. Release 1.1's BSDL lacks the BOUNDARY_REGISTER
  statement that the BSDL grammar requires; later commits write it as an empty cell table, and the
  views of release 1.1 should be taken with the BSDL of a later commit. The SVF procedures wait
  a fixed time and do not poll, so they assume an idle encoder.
- Hold inside the block has about 7 ps of margin at FF; the accelerator's flat timing may read a few
  picoseconds less.
- One SPEF serves both corners, because the kit's extraction rules hold one process model.

## RTL freeze

The RTL was frozen at commit `13818cd`, and two changes followed, each from a failing report or test:
the BIST write value (r06: BIST drew 53.2 mW against the workload's 49.9 mW) and the register port
(r12: a STATUS read that met the histogram clear at the end of a BIST run waited 19 `cfg_clk` cycles
against the interface's 12). The outline was fixed at the freeze from the routed area of r08, 29,711
um2 of cells, taps and SRAMs: at 53% over the core less the 625 um2 keep-out, twice as wide as high,
with 2.16 um margins, the die is 343.2 x 171.6 um.

## Status

Closed:
- Specification, interface, unit boundaries, integration notes, test description and review table in
  `doc/`; Python reference model with the cases it generates in `tests/cases/`.
- The whole RTL at full size; the testbench of twelve runs on RTL and netlists, and a sixteen-instance
  TAP chain bench, which also runs on sixteen copies of the final netlist.
- Constraints for the four modes; the flow from synthesis to GDS on the fixed outline: floorplan, scan
  flops, power grid with bumps of both nets in every column, placement, scan stitching, clock trees,
  repair, global and detailed routing, an ECO stage on the extracted routed design, the final
  database, GDS and picture. Spare cells are placed by the flow after the first global placement
  and stitched into the chains.
- Hand-off views (`make views`): GDS, LEF, timing models of every mode at SS and FF, each checked
  against the block's own timing, SPEF, netlists with and without supplies, standalone SDC, the scan
  chain description (cell table, STIL-like structures, DEF SCANCHAINS), the TAP description and BIST
  procedures, and the IR drop report with its map, now with a third solve at sign-off's SRAM powers.
  The BSDL and the STIL are read by outside parsers and held to the RTL and the cell table (s04).
- The project's checks on the final design (`make signoff-checks`): floorplan and scan targets, scan
  shift and four-state reset simulations, BIST power against the workload, the IR drop of both loads
  and at sign-off's SRAM powers, the scan description and the BIST procedures replayed on the final
  netlist. All passed in the release run r13.
- Power and IR drop in sign-off (r11): with the corrected limits both checks run, and the bump
  pattern with both nets in every column brought the drop within the limit.
- Mutant draws other than the default (s03): seeds 7, 11 and 13 now pass both bars, and seeds 17 and
  19, read once after the new checks, pass too. The two bench tests that seed 17's survivors called
  for are in, and the seed 17 draw catches both mutants (r13).
- Release 1.0 (r10) and release 1.1 (r13, SIGNOFF PASS), with the hand-off views built and checked
  on the release layout and its figures held to this README, `runs/signoff.csv`, the integration
  notes and the IR report.
- Revision 2 (BLOCK_LIMIT at 0x0A, ID and IDCODE at version 2) as an ECO on release 1.1's layout:
  specification and interface changed first, reviewed before the RTL patch (findings E1 to E12 in
  `doc/design_review.rst`); RTL and test patches in `eco/`, applied by `make` to copies under
  `build/eco/src`; the cone transfer onto release 1.1's final netlist, proved against the patched
  RTL; the ECO stages on the routed database (new logic, 1,056 spare cells, scan stitching, clock
  leaves, incremental routing, repair), with no old cell moved; the project's checks and the hand-off
  views on the ECO layout, with revision 1's BSDL and procedure failing against it; a second sign-off
  configuration with a frozen table and goals, which ended SIGNOFF PASS and wrote its record (r14);
  two more DRC draws with a count of the ECO's windows they covered (r14); release 1.2, a clean
  `make signoff` with SIGNOFF PASS for both configurations (r15).
- Five faults of revision 2's RTL mended, each with a bench test that failed before its mend and
  passes after it: the register counters across a BIST encoder reset, the tokens after a short
  header, the register port across `cfg_rst_n` with `clk` stopped (including a stop in the cycle in
  which the clk side performs the access) and across `rst_n`, and a one-cycle reset during March C-.
  The two crossing reasons that were not true (`trst_n` and TEST_SETUP) give the reasons that hold,
  in both sign-off configurations (`signoff/dhe.toml` and release 1.2's `signoff/dhe_eco.toml`).
  Revision 2 laid out anew from `rtl/`, release 1.3 (r16), and the same layout from a clean
  checkout under the release bars, held to r16's record, with six more DRC draws (r17).
- Interface and specification: the BIST close, the registers over an encoder reset, a request high
  at the end of `rst_n`, the token port after `rst_n` with results held, Test-Logic-Reset reached
  with `tms`, HEADER_LAST on COUNT_CLEAR and `rst_n`, the header of a block whose last beat waits for
  a later block, the header count of a BIST-closed block, STATUS idle, and when TEST_SETUP is taken.

Open (the list of sign-off misses is [signoff/pending](signoff/pending)):
- `signoff/pending` is empty. The survivors of the draws, each with its reason, are listed in
  [runs/s03_mutant_draws.rst](runs/s03_mutant_draws.rst).
- Size: about twice the planned 50,000 cells, most of it flops in the header builder and the sorter's
  merge queues; the specification states the measured count and why.
- DRC of release 1.3's layout: seven draws of 126 windows each passed (default and seeds 3, 5, 7,
  11, 13, 17); seeds 3 to 13 cover 312 of the die's 630 windows, and the default draw and seed 17
  could not be counted into the union (r17). The rest of the die has not been checked by the deck.

Flat timing across a hierarchy does not arise: `dhe` is implemented as one level.

## Building and testing

The sign-off command `signoff` is the project's sign-off and must be installed. Synthesis, layout,
simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst). The flow
also needs OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3.11 with pytest. `make views` installs the BSDL and STIL parsers listed
in `tests/handoff/readers.txt` from PyPI into a virtual environment under `build/readers`.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs six steps, each also a target of its own: the model's tests (`ci-model`),
`signoff run signoff/dhe.toml --only lock,design,bench,mutants,coverage` (`ci-sources`), the flow
through global placement with the floorplan check (`ci-flow`), the equivalence proof of the placed
netlist (`ci-equivalence`), `signoff run --early` on the placed DEF (`ci-early`), and the scan
stitching with the chain check and the scan shift and reset simulations (`ci-scan`). The model
and source steps run beside the flow, and the last three start together once the flow has passed. A step
after a failed flow is not run and counts as failed. Each step writes its output to
`build/ci/STEP.log`, and at the end the logs are printed in step order, followed by a table of results
and times and a line that counts the steps passed and failed. CI is sized for 15 cores and 47 GB: the
source checks run with 4 sign-off jobs (`SOURCES_JOBS`), the early run with 12 (`EARLY_JOBS`), and the
flow and the equivalence proof take `THREADS` from `flow/config.mk`. From a fresh clone of `d98cba1`
with an empty HOME and the machine to itself, it took 19 min 11 s, 6 of 6 passed, the longest step
the source checks (19:10) beside the early run (13:08). A fresh clone of `b1c358a` passed 6 of 6 in
16 min 14 s (source checks 16:14, early run 8:28), with a stopped earlier attempt's source checks
still running beside it for its first six minutes.
Other targets:

| Target | What it does |
|---|---|
| `make layout` | the flow to the final database, GDS and picture in `build/flow/` |
| `make views` | GDS, LEF, a timing model for each mode at SS and at FF (each checked against the block), SPEF, netlists with and without supplies, SDC, scan and TAP descriptions (the BSDL and the STIL read by outside parsers) in `build/views/` |
| `make check-tap-procedure`, `make tap-chain-gate` | BIST procedures replayed on the final netlist, alone and as a chain of sixteen |
| `make signoff-checks` | the project's checks on the final design, the IR drop of both loads included |
| `make signoff` | the layout, the project's checks on it and the hand-off views, then a whole sign-off run of `signoff/dhe.toml` |
| `make check-bist-power` | BIST power against the workload's |
| `make timing` | placed timing by mode and unit |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is a local folder (it may be a link to a cache); every result in it can be rebuilt from
the committed files.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and power grid, interface, unit boundaries, integration notes and hand-off views, test description, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` is the file list |
| `tb/` | testbench, TAP chain bench, SRAM models and the fault-injection package |
| `model/` | Python reference model and case generator |
| `tests/` | generated test cases, bad inputs of the checks, scan, reset and power benches |
| `constraints/` | SDC of the four modes |
| `flow/` | layout scripts, settings and the project's checks |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration, the specification's limits and the pending list; release 1.2's ECO configuration and frozen exceptions |
| `eco/` | release 1.2's ECO of revision 2 on release 1.1's layout: RTL and test patches, the cone transfer, the ECO stages, the frozen exceptions' and DRC windows' scripts, which run at commit `2290c9b` and are no part of the build or CI |
| `runs/` | table of runs and their records |
