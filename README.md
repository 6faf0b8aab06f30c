# Flumendosa-DHE

Flumendosa-DHE is the dynamic Huffman block encoder of our Deflate engine. It takes literal and
length/distance tokens at one per cycle, builds the three Huffman codes of each block of up to 4,096
tokens, and sends RFC 1951 dynamic blocks on a 64-bit AXI4-Stream. It is one hard macro, `dhe`, in
ASAP7 at 850 MHz, with ten SRAMs, full scan, March C- BIST on every SRAM and an IEEE 1149.1 TAP, and
the accelerator places it sixteen times. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

<img src="runs/dhe_placed.png" width="500" alt="Placed dhe: SRAMs, keep-out, M9 straps and placement density">

The picture shows the placed design of run r02: the four token SRAMs around the keep-out, the
histogram and code-table register files at the west and east edges, the workspace SRAMs on the south
edge, the M9 straps and the placement density.

## Targets and results

The design is **not signed off**. Figures come from the RTL of commit `f66fe87` and the flow of
commit `42e6b3c`; each names its run in [runs/](runs/README.rst). Timing rests on the typical-only
SRAM views, so slack figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func and bist, 850 MHz | slack >= 0 | +96 ps at global route (+27 ps at placement); not detail-routed | r03 |
| Setup in shift and capture at SS | slack >= 0 | +4,223 ps at global route | r03 |
| Hold at SS and FF, all modes | slack >= 0 | +5.1 ps at FF at global route | r03 |
| Token rate, sustained workload | 1.0 token/cycle | 1.0 | s02 |
| Header latency | <= 2,048 cycles | 1,573 (worst workload block) | s02 |
| Size | about 50,000 cells | 90,446 synthesized, 96,457 placed (sort width 6, the nearest setting) | r02 |
| SRAMs | 10 | 10 | r02 |
| Utilization, core less keep-out | 53% | 54.4% at placement | r02 |
| Outline | 2:1 | 328.9 x 164.4 um core | r02 |
| SLVT share | <= 32% of cells | 1.5% | r02 |
| Scan | 24 chains within 2% | 24 chains of 866 or 867 flops, 8 lockup latches; shift simulation passes | r03 |
| Routing | signals M1 to M7 | M2 to M7, 5 tracks of overflow at global route | r03 |
| Static IR drop | <= 2.4% at SS | VDD 15.7%, VSS 21.3% (first sign-off run, unfinished) | r04 |
| Coverage | 90% lines and branches | 99.5% lines, 99.0% branches | s01 |
| Mutants | 85% of 30, 70% of 20 control | 48 of 50 caught | s02 |
| Equivalence, placed netlist to RTL | proved | proved | r02 |
| DRC, LVS | clean | LVS passes; 0 markers by the router's check; the kit's DRC deck not finished | r04 |

## Status

Closed:
- Specification, interface, unit boundaries, integration notes and the review table in `doc/`.
- Python reference model, bit-exact at the output and checked against zlib, with the test cases it
  generates in `tests/cases/`.
- The whole RTL at full size, with the sort width set from the first synthesis count.
- The testbench: eleven runs that pass on the RTL, including every review case, and a
  sixteen-instance TAP chain bench.
- Constraints for the four modes; the flow through global placement on the designed floorplan, with
  the floorplan and scan target check, the equivalence proof and the early sign-off run; scan
  stitching with the chain check, the scan shift simulation and the four-state reset simulation. CI
  runs all of these.
- Clock trees, hold repair over the four modes at SS and FF, and global routing (run r03).

Open:
- Sign-off of the routed design (run r04, unfinished): slack, LVS, equivalence and the bench pass;
  IR drop (21.3%), 42 slow pins, 228 unnamed crossings and the unread reserved token bits fail, and
  no pending list exists yet.
- Size: the design is about twice the planned 50,000 cells. Most of the excess is flops in the header
  builder (tree builder queues, length and code tables) and the sorter's merge queues.
- Two surviving mutants that no port can show (run s02).
- The BIST IR load against the workload's, and the static IR drop.
- The clk tree spreads 155 ps over all registers at SS because the header's gated branch is not
  balanced with the rest (run r03).
- CI takes about an hour against an aim of 20 minutes, most of it in the mutant check and the early
  sign-off run.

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

It runs the model's tests, `signoff run signoff/dhe.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with the floorplan check, the equivalence proof of the placed
netlist, `signoff run --early` on the placed DEF, and the scan stitching with the chain check and
the scan shift and reset simulations, and ends with a line that counts the steps passed and failed.
Other targets:

| Target | What it does |
|---|---|
| `make ci-flow` | synthesis, floorplan, scan flops, power grid and global placement in `build/flow/` |
| `make timing` | placed timing by mode and unit |
| `make build/flow/8_grt/dhe.odb` | scan stitching, clock trees, repair and global routing |
| `make build/flow/final/dhe.gds` | detailed routing, the final database and the GDS |
| `make build/flow/dhe_placed.png` | the layout picture |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is a local folder (we keep it as a link to a cache); every result in it can be rebuilt from
the committed files.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit boundaries, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` is the file list |
| `tb/` | testbench, TAP chain bench, SRAM models and the fault-injection package |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated test cases and a bad placement for the floorplan check |
| `constraints/` | SDC of the four modes |
| `flow/` | floorplan, scan, power grid and placement scripts, settings and checks |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and their records |
