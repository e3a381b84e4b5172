# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Placed block](runs/place.png)

The picture is the placed block of run P4 (commit 359dab2). The macros are
dark, the cells grey, and the registers are coloured by unit: list bank 0
(blue) and bank 1 (teal) in the middle, the halo engine (red) between them and
the halo model, ingest (orange) and the core registers (pink) at the west,
the drain (green) at the east, and the ring node (purple) in its region at
the east end of the south row.

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from. The block is **not signed off**: the
flow has reached global routing, which stops on overflow where the captured
port-1 read data crosses the tile macros (runs R1 and R3), so no routed
layout, GDS or whole `signoff` run exists yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | +0.752 ns placed, ideal clocks | P4, 359dab2 |
| Hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | +0.165 ns placed, ideal clocks | P4, 359dab2 |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 59.6%, 27.3% | P4, 359dab2 |
| Shift mode, 50 ns | slack >= 0 | setup +4.5 ns, hold +0.149 ns placed | P2, fe3aa63 |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | B1, 28a29c0 |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 |
| Cells, current synthesis | about 36,000 | 43,230 at `LIST_DEPTH` 64 | P4, 359dab2 |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06% (not frozen yet) | P4, 359dab2 |
| Testbench on RTL | BENCH PASS in every run | 12 of 12 runs | B1, c355d3e |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | B1, c355d3e |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact | P4, 359dab2 |
| Clock tree, setup and hold after repair, placement parasitics | slack >= 0 | +0.074 ns, +0.092 ns | R3, 9dae56a |
| Global route overflow | 0 | 4,262 on P4 (419 on P2) | R3, 9dae56a |
| Detailed routing, DRC, LVS, antennas | clean | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| ECO revision | all of the above | not started | |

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
| `make scan-shift` | Shift simulation of every scan chain |
| `make early` | `signoff run --early` on the placed database |

## Documents

- Block specification, with floorplan and clocking (`doc/spec.rst`)
- Interface specification, ports, registers and ordering rules (`doc/interface.rst`)
- Design review, the findings and their tests (`doc/design_review.rst`)
- Verification, the testbench runs and own checks (`doc/verification.rst`)
- Integration notes (`doc/integration.rst`)
- Run table and run records (`runs/`)
