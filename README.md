# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Placed block](runs/place.png)

The picture is the placed block of run R7 (commit e30d332). The macros are
dark, the cells grey, and the registers are coloured by unit: list bank 0
(blue) and bank 1 (teal) in the middle, the halo engine (red) between them,
ingest (orange) at the west, the core registers (pink) above the south row,
the drain (green) beside the halo model at the east end, and the ring node
(purple) in its region at the east end of the south row.

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from. The block is **not signed off**. The
flow reaches global routing with no overflow (R7 to R9), but setup still
misses by 0.93 ns and hold by 0.37 ns there (R9), and no detailed route has
finished: the one trial (R6) left
174,000 markers after its first pass and was stopped, and the routing
settings were changed after it. So no GDS, DRC, LVS, IR drop or whole
`signoff` run exists yet, and `signoff/pending` has not been written.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | +0.065 ns after the clock tree, placement parasitics | R7, e30d332 |
| Hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | +0.091 ns after the clock tree, placement parasitics | R7, e30d332 |
| Setup and hold after global routing and repair | slack >= 0 | -0.931 ns (TNS -1.8 ns) and -0.365 ns, with `repair_design` (-4.521 ns and -1.040 ns without it, R8) | R9, 7e04327 |
| Clock-pin slew at tt_025C_1v80 | <= 0.15 ns | 0.152 ns worst (one pin), placement parasitics | R7, e30d332 |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 40.6%, 21.1% | R7, e30d332 |
| Shift mode, 50 ns | slack >= 0 | setup +4.5 ns, hold +0.149 ns placed | P2, fe3aa63 |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | B1, 28a29c0 |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 |
| Cells at RTL freeze | about 36,000 | 43,230 at `LIST_DEPTH` 64 | P4, 359dab2 |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06%, frozen | R7, e30d332 |
| Testbench on RTL | BENCH PASS in every run | 12 of 12 runs | B1, c355d3e |
| Gate-level runs on the synthesized netlist | every run passes | 12 of 12, each from four start states | `signoff --only gatesim`, e30d332 |
| Coverage | 90% lines and branches | 99.65% lines, 98.65% branches, no exclusion | `signoff --only coverage`, RTL of 28a29c0 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | B1, c355d3e |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact | P4, 359dab2 |
| Global route overflow | 0 | 0 | R7, e30d332 |
| Detailed routing, DRC, LVS, antennas | clean | not finished (trial R6: 174,156 markers after the first pass) | R6, 74d3351 |
| Static IR drop | 3% per rail | not run yet | |
| ECO revision | all of the above | not started | |

Open items, beside the unfinished rows above:

- The detailed routing stage, the extraction and ECO stage (`make eco`), the
  GDS stream on a routed block, `make handoff` on a routed block and
  `make signoff` have not run to their end yet. The GDS stream was tried only
  on a placed DEF, and the hand-off views only with placement parasitics.
- Global routing at 0.20 and 0.15 derating on met1 and met2 reaches no
  overflow only through long detours, which cost 8.9 ns of setup before
  repair (R7). The routed clock trunk clocks list bank 1 1.8 ns after the
  engine (R8), which leaves the hold misses of R9.
- The global route stage with `repair_design` (R9) was run up to timing
  repair; its antenna rounds had not finished when it was recorded.
- Timing repair stops on `EST-0104` when antenna repair has run earlier in
  the same session, so the diodes' load is left to the ECO stage.
- One register clock pin (`u_drain.skid_data[0][36]`) has 0.152 ns of slew at
  the typical corner with placement parasitics, over the 0.15 ns limit.
- `signoff/bsu_power.toml`, the supply feed points, was generated from the
  power grid database; the sign-off run compares it with a copy generated
  from the final database.
- The locked `cells = 72000` is twice the 36,000 cells of the requirements.
  Nothing fails on it.

## Using it

The tools are the machine's: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3, and the `signoff` command, which is the project's
sign-off and is needed by `make bench`, `make mutants`, `make early` and
`make signoff`. The kit is sky130A in `$PDK_ROOT` with the sky130hd platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, the testbench and mutants through `signoff`, the own checks, the
flow through placement with its checks, `signoff run --early` on the placed
database and the scan shift simulation, and ends with the count of passed and
failed steps. The block is flat, so sign-off timing is already flat timing.

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make xcheck` | Four-state reset check in Icarus |
| `make trace-compare` | Port traces against the RTL before timing work |
| `make synth floorplan pdn place` | Flow stages, each with its database in `build/bsu/` |
| `make cts groute droute finish` | Clock tree, routing, final views and GDS |
| `make flow-ci` | Flow through placement, constraint and floorplan checks |
| `make check-density` | Placement density near the engine and the ring node |
| `make picture` | Layout picture of the placed block |
| `make eco` | Extraction and last timing repair on the routed block |
| `make picture-routed` | Picture of the routed block from its GDS |
| `make handoff` | LEF, Liberty per corner, SPEF, netlist and SDC for integration |
| `make signoff` | Whole flow to GDS, `signoff run signoff/bsu.toml` and the own checks |
| `make scan-shift` | Shift simulation of every scan chain |
| `make early` | `signoff run --early` on the placed database |

## Documents

- Block specification, with floorplan and clocking (`doc/spec.rst`)
- Interface specification, ports, registers and ordering rules (`doc/interface.rst`)
- Design review, the findings and their tests (`doc/design_review.rst`)
- Verification, the testbench runs and own checks (`doc/verification.rst`)
- Integration notes (`doc/integration.rst`)
- Run table and run records (`runs/`)
