# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Routed block](runs/route.png)

The picture is the routed block of run F3 (commit 2c9d57c), drawn from its
GDS by the script of `make picture-routed`: the seven SRAMs dark, the met5 supply straps
across the block, and the signal wiring of the central channel, where the
engine and the list banks stand, between the two macro rows. The placed
block of run R7, with the registers coloured by unit, is in
`runs/place.png`.

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from. The block is **not signed off**.
`make signoff` has run from a clean checkout to GDS and through
`signoff run signoff/bsu.toml` in both modes (runs F2 and F3, record
`runs/F2_signoff.rst`); sign-off then ran again on the layout of F3 with the
corrected shift constraints (F3b) and with the pending list of that run
(F3c, recorded in `runs/signoff.csv`). Its verdict is SIGNOFF OPEN, with 23
checks passed and no check failed outside the pending list: setup
misses by 0.88 ns in func and 1.65 ns in shift at the slow corner, the scan
inputs miss hold in shift, one detoured net of the clock tree breaks the port
skew, and the routing keeps markers and shorts in the central channel; every
miss is listed with its figure in `signoff/pending`. The block is flat, so
sign-off timing is already flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | -0.881 ns at ss_100C_1v60, 215 of 11,374 endpoints, TNS -40.8 ns (-0.472 ns, TNS -6.1 ns, on the flow's extraction); +2.028 ns at tt, +2.850 ns at ff | F3b, layout of 2c9d57c |
| Hold, func, all corners, 0.05 ns uncertainty | slack >= 0 | +0.359 ns (ss), +0.141 ns (tt), +0.062 ns (ff) | F3b, 2c9d57c |
| Shift mode, 50 ns | slack >= 0 | setup -1.647 ns at ss (100 endpoints from `scan_en`); hold -2.485 ns (ss), -1.445 ns (tt), -0.920 ns (ff), 4 endpoints from `scan_in[6]` | F3b, 2c9d57c |
| Clock-pin slew at tt_025C_1v80 | <= 0.15 ns | 205.5 ps worst, 1 of 5,508 pins over | F3b, 2c9d57c |
| Port registers around the mean arrival of `clk` | within 0.5 ns (func), 1.5 ns (shift) | 2.710 ns (ss), 1.533 ns (tt), 0.956 ns (ff), at `u_drain.pc_data[73]` behind one detoured tree net; 1.104 / 0.612 / 0.399 ns in F2 | F3b, 2c9d57c |
| Clock skew and insertion of `clk`, func, ss / tt / ff | none set | 3.478 ns, 5.31 to 8.79 ns / 2.122 ns, 3.07 to 5.19 ns / 1.521 ns, 2.13 to 3.65 ns (`make clock-report`; shift the same) | F3, 2c9d57c |
| Clock skew and insertion of `ring_clk`, func, ss / tt / ff | none set | 0.068 ns, 1.05 to 1.12 ns / 0.047 ns, 0.61 to 0.65 ns / 0.037 ns, 0.42 to 0.46 ns | F3, 2c9d57c |
| Slew, capacitance, fanout (Liberty and SDC) | none over | 7,512 pins over slew and 48 over capacitance at ss; port buffers on every input | F3b, 2c9d57c |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 50.1% and 30.3% on the repaired database (`make check-density-routed`) | F3, 2c9d57c |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | F3b, 2c9d57c |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 |
| Cells at RTL freeze | about 36,000 | 43,230 at `LIST_DEPTH` 64 | P4, 359dab2 |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06% starting, 53.51% after routing (no fill) | F3, 2c9d57c |
| Testbench on RTL | BENCH PASS in every run | 16 of 16 items | F3b, 2c9d57c |
| Gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | F3b, 2c9d57c |
| Coverage | 90% lines and branches | 99.65% lines, 98.65% branches, no exclusion | `signoff --only coverage`, RTL of 28a29c0; passes in F3b |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | B1, c355d3e; passes in F3b |
| Equivalence, final netlist to synthesized and to RTL | proved | equiv 6 of 6, rtl 7 of 7 (13 of 17,108 points by 20,000 random cycles) | F3b, 2c9d57c |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact on the final netlist | `make scan-shift-final`, F3, 2c9d57c |
| Global route overflow | 0 | 0 | F3, 2c9d57c |
| Routing (router's checker, sign-off) | no marker, open or short | 440 markers and 141 shorts, in the central channel (775 and 236 in F1) | F3b, 2c9d57c |
| Antennas | none | 338 nets (no antenna round after the detailed route) | F3b, 2c9d57c |
| LVS | clean | 48 shorts (the routing shorts; SRAMs are black boxes) | F3b, 2c9d57c |
| DRC (kit deck) | clean | 98 markers (m1.2 55, m2.2 31, and 12 more), at the routing markers | F3b, 2c9d57c |
| Static IR drop at the workload's power (78.2 mW, an estimate: SRAM power is Liberty's only) | 3% per rail | 0.20% on VDD and on VSS | F3b, 2c9d57c |
| ECO revision | all of the above | not started | |

Open items, beside the rows above that miss:

- Routing congestion in the central channel is the root of most misses.
  Keeping logic out of the edge strips (F3, route record section 15) cut
  the router's markers from 1,291 to 472 and the global-route setup from
  -1.364 to -0.258 ns, but global routing still needs congestion passes,
  which take nets, and one net of the clock tree, far round. That clock net
  serves `u_drain`'s output registers, which the point-cloud pins pull into
  the strip beside the halo model; with the pins above the halo model
  (trial T3, route record section 17) global routing needed 16 passes in
  place of 24 and 9% less wire, but its repair stage stopped on a wire
  buffer that it had put in the ring region and could not legalize (cause
  still open). Clock nets have no routing priority or wider rule yet.
- The flow times the func constraints only. `scan_en` has no budget there,
  so its net is a chain of about 40 buffers (28 ns at ss), and the scan
  inputs get no hold repair.
- No antenna round follows the detailed route (in R11 the rounds made the
  routing worse), so 338 nets break the antenna rule.
- The ECO's setup repair sizes cells only: buffer removal crashed it and
  buffering stopped on `RSZ-0074` (R12).
- The tree of `clk` keeps the delay-buffer chain ahead of its register
  tree, and its insertion is 5.3 to 8.8 ns at the slow corner.
- The SRAM timing views are typical only, so paths through the SRAMs are
  estimates, and the SRAMs' power is Liberty's only, so power and IR drop
  are estimates too.
- The ECO revision has not started.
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

`make signoff` rebuilds the block to GDS and runs, one after the other,
`signoff run signoff/bsu.toml --record`, the scan shift of the final
netlist, the four-state reset check, the clock report, the floorplan and
density checks, the port-trace comparison and the hand-off views, and
counts the steps that fail. From a clean checkout it took 2 h 26 min at 8
threads (run F3), 65 minutes of it in detailed routing and about 30 in
sign-off.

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
| `make clock-report` | Clock skew and insertion per clock, mode and corner, and the outline's utilization |
| `make scan-shift-final` | Shift simulation of every chain of the final netlist |
| `make check-density-routed` | Change-provision density on the repaired database |
| `make scan-shift` | Shift simulation of every scan chain |
| `make early` | `signoff run --early` on the placed database |

## Documents

- Block specification, with floorplan and clocking (`doc/spec.rst`)
- Interface specification, ports, registers and ordering rules (`doc/interface.rst`)
- Design review, the findings and their tests (`doc/design_review.rst`)
- Verification, the testbench runs and own checks (`doc/verification.rst`)
- Integration notes (`doc/integration.rst`)
- Run table and run records (`runs/`)
