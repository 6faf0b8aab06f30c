# Flumendosa-DHE

Flumendosa-DHE is the dynamic Huffman block encoder of our Deflate engine. It takes literal and
length/distance tokens at one per cycle, builds the three Huffman codes of each block of up to 4,096
tokens, and sends RFC 1951 dynamic blocks on a 64-bit AXI4-Stream. It is one hard macro, `dhe`, in
ASAP7 at 850 MHz, with ten SRAMs, full scan, March C- BIST on every SRAM and an IEEE 1149.1 TAP, and
the accelerator places it sixteen times. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

<img src="runs/dhe_routed.png" width="600" alt="Routed dhe, signal layers M2 to M7">

The picture shows the signal layers of the release layout (run r10, the same layout as r09): the
four token SRAMs around the keep-out (the empty square), the histogram and code-table register files
at the west and east edges and the workspace SRAMs on the south edge.

## Release 1.0 and its verdict

Release 1.0 is tagged `v1.0`. Its design, constraints, flow and checks are those of commit `055a9f9`,
which the release run r10 built and judged: a whole `make signoff` from a clean checkout with an
empty build folder (layout, the project's checks, the hand-off views and the whole sign-off run). The
commits after `055a9f9` up to the tag change only documents and records: this README, the integration
notes and `runs/`.

The block is **not signed off**. The release run ended with SIGNOFF OPEN: 27 checks passed, five had
nothing to judge (frozen, antenna, rebuilt, levels, faults), and only power and IR drop are open.
Both stand in [signoff/pending](signoff/pending) as faults of the command: its power check refuses
the specification's SRAM power entries below zero (the 256x64 SRAMs' and the register files' 1.5 mW
less the views' own 2.4 and 4.7 mW) and ends before any figure, so sign-off solves no power and no
drop. The project's own checks stand in: at the specification's SRAM powers the worst static drop is
1.81% (VSS, workload) against 2.4%.

## Targets and results

Figures from the release run r10 (commit `055a9f9`, the RTL of `13818cd`), which rebuilt the layout
of r09, byte for byte in its DEF. Figures without a sign-off check come from the flow and the project's own checks
in the same run. Timing, power and IR drop rest on the typical-only SRAM views, so those figures are
estimates.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Setup at SS, func and bist, 850 MHz | slack >= 0 | +84.5 ps (78 of 78 items) | sign-off |
| Hold at SS and FF, all modes | slack >= 0 | +7.0 ps at FF | sign-off |
| Clock slew at register pins | <= 60 ps at TT | 42.45 ps (44 of 44 items) | sign-off |
| Slew, capacitance | Liberty limits | 25 of 25 items | sign-off |
| Token rate, sustained workload | 1.0 token/cycle | 1.0 | sign-off |
| Header latency | <= 2,048 cycles | 1,573 (worst workload block) | sign-off |
| Gate-level bench, BIST read through the TAP included | every run passes | 22 of 22 items on both netlists | sign-off |
| BIST procedure and sixteen-instance TAP chain on the final netlist | pass | pass, with and without a failing SRAM | own check |
| Size | about 50,000 cells planned (limit 100,000) | 90,274 synthesized, 104,873 placed besides taps and fillers, SRAMs not counted | sign-off |
| SRAMs | 10 | 10 | sign-off |
| Outline | 2:1, die 58,700 to 59,100 um2 | 343.2 x 171.6 um die, 58,893 um2 | sign-off |
| Utilization | 53% of the core less the keep-out | 53.3% (own check); 52.7% of the whole core (sign-off's figure) | own check |
| SLVT share | <= 32% of cells | 1.4% (1,510 of 104,873) | own check |
| Scan | 24 chains within 2% | 24 chains of 866 or 867 flops, 8 lockup latches; shift simulation of the final netlist passes | own check |
| Routing | signals M1 to M7 | M2 to M7, no marker | sign-off |
| Static IR drop, workload | <= 2.4% at SS | 1.81% VSS, 0.86% VDD at the specification's SRAM powers | own check; open in sign-off |
| Static IR drop, BIST on all SRAMs | <= 2.4% at SS | 1.79% VSS, 0.88% VDD; BIST draws 44.2 mW against the workload's 50.3 mW | own check; open in sign-off |
| Clock-domain crossings | every one named | 16 of 16 items | sign-off |
| Coverage | 90% lines and branches | 99.5% lines, 99.0% branches | sign-off |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30 and 19 of 20 caught | sign-off |
| Equivalence, final netlist to RTL | proved | 6 of 6 items; rtl proof 6 of 6 | sign-off |
| DRC, LVS | clean | both pass (DRC on 126 of the die's 630 windows that the check draws) | sign-off |
| Timing models against the block | within 5 ps on every port | worst 4.58 ps (scan_out[8] setup at SS, with drivers) | own check |

## Release 1.0

What 1.0 contains:
- the RTL, frozen at `13818cd`, with its testbench, TAP chain bench, reference model and cases;
- constraints for the four modes (func, bist, shift, capture) and the flow from synthesis to GDS on
  the fixed 343.2 x 171.6 um outline, with the records of every run that decided something in
  [runs/](runs/README.rst);
- the hand-off views below, the integration notes ([doc/integration.rst](doc/integration.rst)) and
  the test description ([doc/test.rst](doc/test.rst)).

The hand-off views are built, not committed: `make views` brings the layout up to date and writes and
checks every view in `build/views/`. From a clean checkout on 15 cores, `make signoff` ran the layout
(16 minutes), the project's checks (11 minutes), the views (5 minutes) and the whole sign-off run
(1 h 28 min), 2 h 1 min in all (run r10):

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
| `dhe_ir.rst`, `dhe_ir.png` | IR drop report of both loads with the drop map |

Known limitations:
- Power and IR drop are not judged by sign-off (above); the project's checks stand in.
- Every timing, power and drop figure through an SRAM is an estimate: the kit's SRAM views are
  typical only, and their power is the specification's assumption.
- The block is about twice the planned 50,000 cells, most of it flops in the header builder and the
  sorter's merge queues; the specification states the measured count and why.
- Two mutants survive that no port can show (runs s02, r05, r09, r10).
- Sign-off's DRC draws 126 of the die's 630 windows.
- The BSDL has not been read by a BSDL parser, nor the STIL by an ATPG tool. The SVF procedures wait
  a fixed time and do not poll, so they assume an idle encoder.
- Hold inside the block has 7.0 ps of margin at FF; the accelerator's flat timing may read a few
  picoseconds less.
- One SPEF serves both corners, because the kit's extraction rules hold one process model.

## RTL freeze

The RTL is frozen at commit `13818cd`. The runs of the layout called for one RTL change, the BIST
write value (r06: BIST drew 53.2 mW against the workload's 49.9 mW), and call for no other. The outline
was fixed at the freeze from the routed area of r08, 29,711 um2 of cells, taps and SRAMs: at 53% over
the core less the 625 um2 keep-out, twice as wide as high, with 2.16 um margins, the die is
343.2 x 171.6 um. Later RTL changes need a reason from a report, a review or a failing test.

## Status

Closed:
- Specification, interface, unit boundaries, integration notes, test description and review table in
  `doc/`; Python reference model with the cases it generates in `tests/cases/`.
- The whole RTL at full size; the testbench of eleven runs on RTL and netlists, and a sixteen-instance
  TAP chain bench, which also runs on sixteen copies of the final netlist.
- Constraints for the four modes; the flow from synthesis to GDS on the fixed outline: floorplan, scan
  flops, power grid, placement, scan stitching, clock trees, repair, global and detailed routing, an
  ECO stage on the extracted routed design, the final database, GDS and picture.
- Hand-off views (`make views`): GDS, LEF, timing models of every mode at SS and FF, each checked
  against the block's own timing, SPEF, netlists with and without supplies, standalone SDC, the scan
  chain description (cell table, STIL-like structures, DEF SCANCHAINS), the TAP description and BIST
  procedures, and the IR drop report with its map.
- The project's checks on the final design (`make signoff-checks`): floorplan and scan targets, scan
  shift and four-state reset simulations, BIST power against the workload, the IR drop of both loads,
  the scan description and the BIST procedures replayed on the final netlist.
- Whole sign-off runs on r09, the first writing the record in `runs/signoff.csv` and the second
  holding its figures to it: SIGNOFF OPEN, every check passed but power and IR drop, which the command
  does not judge (below).
- Release 1.0: the release run r10, a whole `make signoff` from a clean checkout of `055a9f9`, ended
  with SIGNOFF OPEN and the figures above; every figure matches r09 and `runs/signoff.csv`
  ([runs/r10_release.rst](runs/r10_release.rst)).
- CI runs its six steps side by side: 14 min 31 s from a fresh clone of `48e206b`, 6 of 6 passed,
  the longest step the source checks (14:31) beside the flow and the early run (1:41 and 10:31).

Open (the list of sign-off misses is [signoff/pending](signoff/pending)):
- Power and IR drop in sign-off: the command refuses the specification's SRAM power entries below zero
  (the 256x64 SRAMs' and the register files' 1.5 mW less the views' own 2.4 and 4.7 mW), so it solves
  no drop; sign-off 1.6d, tried again on the r09 layout before the release run, refused them the same
  way. The project's check at the specification's SRAM powers stands in: 1.81% worst (VSS, workload)
  against 2.4%.
- Size: about twice the planned 50,000 cells, most of it flops in the header builder and the sorter's
  merge queues; the specification states the measured count and why.
- Two surviving mutants that no port can show (runs s02, r05, r09, r10).

Flat timing across a hierarchy does not arise: `dhe` is implemented as one level.

## Building and testing

The sign-off command `signoff` is the project's sign-off and must be installed. Synthesis, layout,
simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst). The flow
also needs OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3.11 with pytest.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs six steps, each also a target of its own: the model's tests (`ci-model`),
`signoff run signoff/dhe.toml --only lock,design,bench,mutants,coverage` (`ci-sources`), the flow
through global placement with the floorplan check (`ci-flow`), the equivalence proof of the placed
netlist (`ci-equivalence`), `signoff run --early` on the placed DEF (`ci-early`), and the scan
stitching with the chain check and the scan shift and reset simulations (`ci-scan`). The model and
source steps run beside the flow, and the last three start together once the flow has passed. A step
after a failed flow is not run and counts as failed. Each step writes its output to
`build/ci/STEP.log`, and at the end the logs are printed in step order, followed by a table of results
and times and a line that counts the steps passed and failed. CI is sized for 15 cores and 47 GB: the
source checks run with 4 sign-off jobs (`SOURCES_JOBS`), the early run with 12 (`EARLY_JOBS`), and the
flow and the equivalence proof take `THREADS` from `flow/config.mk`. From a fresh clone of `48e206b`
it took 14 min 31 s.
Other targets:

| Target | What it does |
|---|---|
| `make layout` | the flow to the final database, GDS and picture in `build/flow/` |
| `make views` | GDS, LEF, a timing model for each mode at SS and at FF (each checked against the block), SPEF, netlists with and without supplies, SDC, scan and TAP descriptions in `build/views/` |
| `make check-tap-procedure`, `make tap-chain-gate` | BIST procedures replayed on the final netlist, alone and as a chain of sixteen |
| `make signoff-checks` | the project's checks on the final design, the IR drop of both loads included |
| `make signoff` | layout, views, the project's checks and the whole sign-off run |
| `make check-bist-power` | BIST power against the workload's |
| `make timing` | placed timing by mode and unit |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is a local folder (we keep it as a link to a cache); every result in it can be rebuilt from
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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | table of runs and their records |
