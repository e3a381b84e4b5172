# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Routed block](runs/route.png)

The picture is the routed block of run F4 (commit aa97ed3 with the ECO fix
of 3efb24b), drawn from its GDS by `scripts/gds_picture.py` (the script of
`make picture-routed`): the seven SRAMs dark, the met5 supply straps across
the block, and the signal wiring of the central channel, where the engine
and the list banks stand, between the two macro rows. The placed block of
run R7, with the registers coloured by unit, is in `runs/place.png`.

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from. The block is **not signed off**.
`make signoff` has run from a clean checkout to GDS and through
`signoff run signoff/bsu.toml` in both modes (runs F2 and F3, record
`runs/F2_signoff.rst`, and F4, record `runs/F4_signoff.rst`). F4 carries the
clock tree with copies of the port-path clock gates and the port register
window: every port register of `clk` now lies within sign-off's window
around the clock's mean (0.381 ns at most, from 2.710 ns in F3), and the
`scan_en` tree meets shift setup (+4.83 ns, from -1.65 ns). F4 stopped once
in its ECO stage (`GRT-0116`) and was resumed in the same clone with the
fix of 3efb24b. Its verdict was SIGNOFF FAIL only because two pending rows
no longer matched a miss and an 8 ps hold miss at ff had no row; commit
03223c3 brings the pending list to F4's report, and sign-off run again on
the same layout with it (F4b, figures in `runs/signoff.csv`) gave SIGNOFF
OPEN: 23 checks passed, none failed outside the pending list. What still misses: setup in
func by 0.66 ns at the slow corner, the 8 ps of hold at ff, one clock pin's
slew, electrical slew and capacitance, antennas, and the routing markers and
shorts of the central channel; every miss is listed with its figure in
`signoff/pending`. The block is flat, so sign-off timing is already flat
timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | -0.664 ns at ss_100C_1v60, 88 of 11,535 endpoints, TNS -25.75 ns (-0.250 ns, TNS -2.1 ns, on the flow's extraction); +2.129 ns at tt, +2.869 ns at ff | F4, aa97ed3 |
| Hold, func, all corners, 0.05 ns uncertainty | slack >= 0 | +0.160 ns (ss), +0.045 ns (tt), -0.008 ns (ff, 2 endpoints from `pk_data[66]`) | F4, aa97ed3 |
| Shift mode, 50 ns | slack >= 0 | setup +4.831 ns at ss; hold +0.160 / +0.045 / -0.008 ns (ss / tt / ff, the func path) | F4, aa97ed3 |
| Clock-pin slew at tt_025C_1v80 | <= 0.15 ns | 200.8 ps worst, 1 of 5,508 pins over | F4, aa97ed3 |
| Port registers around the mean arrival of `clk` | within 0.5 ns (func), 1.5 ns (shift) | func 0.381 / 0.185 / 0.122 ns at ss / tt / ff, shift 0.877 / 0.467 / 0.305 ns, none over (F3: 2.710 ns, 326 of 440 over at ss) | F4, aa97ed3 |
| Clock skew and insertion of `clk`, func, ss / tt / ff | none set | 2.279 ns, 5.80 to 8.08 ns / 1.288 ns, 3.34 to 4.63 ns / 0.879 ns, 2.31 to 3.19 ns (`make clock-report`; shift the same) | F4, aa97ed3 |
| Macro clock pins against the registers' mean of `clk` | balanced (plan) | 0.945 ns late at ss, 0.544 ns at tt, 0.373 ns at ff (clock report, offset) | F4, aa97ed3 |
| Clock skew and insertion of `ring_clk`, func, ss / tt / ff | none set | 0.071 ns, 1.06 to 1.13 ns / 0.048 ns, 0.61 to 0.66 ns / 0.038 ns, 0.42 to 0.46 ns | F4, aa97ed3 |
| Slew, capacitance, fanout (Liberty and SDC) | none over | 7,361 pins over slew and 14 over capacitance at ss; port buffers on every input | F4, aa97ed3 |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 49.0% and 27.1% on the repaired database (`make check-density-routed`) | F4, aa97ed3 |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | F4, aa97ed3 |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 |
| Cells at RTL freeze | about 36,000 | 43,230 at `LIST_DEPTH` 64 | P4, 359dab2 |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06% starting, 53.37% after routing (no fill) | F4, aa97ed3 |
| Testbench on RTL | BENCH PASS in every run | 16 of 16 items | F4, aa97ed3 |
| Gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | F4, aa97ed3 |
| Coverage | 90% lines and branches | 99.65% lines, 98.65% branches, no exclusion | `signoff --only coverage`, RTL of 28a29c0; passes in F4 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | B1, c355d3e; passes in F4 |
| Equivalence, final netlist to synthesized and to RTL | proved | equiv 6 of 6, rtl 7 of 7 (13 of 17,108 points by 20,000 random cycles) | F4, aa97ed3 |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact on the final netlist | `make scan-shift-final`, F4, aa97ed3 |
| Global route overflow | 0 | 0 | F4, aa97ed3 |
| Routing (router's checker, sign-off) | no marker, open or short | 314 markers and 100 shorts, in the central channel (440 and 141 in F3) | F4, aa97ed3 |
| Antennas | none | 296 nets (no antenna round after the detailed route) | F4, aa97ed3 |
| LVS | clean | 37 shorts (the routing shorts; SRAMs are black boxes) | F4, aa97ed3 |
| DRC (kit deck) | clean | 71 markers (m1.2 51, m2.2 16, m1.1 2, m1.7 2), at the routing markers | F4, aa97ed3 |
| Static IR drop at the workload's power (78.8 mW, an estimate: SRAM power is Liberty's only) | 3% per rail | 0.21% on VDD and on VSS | F4, aa97ed3 |
| ECO revision | all of the above | not started | |

Open items, beside the rows above that miss:

- The macros' clock pins stand 0.945 ns after the registers' mean at ss.
  Adding them to the port window (trial T7, route record section 19) left
  three of the 14 pins above the bound, since the delay buffers above them
  also feed early port units; they want a branch of their own.
- Routing congestion in the central channel is the root of most misses:
  setup paths from the list banks to the engine, router markers and shorts,
  LVS shorts and DRC markers all stand there. Clock nets have no routing
  priority or wider rule yet.
- No antenna round follows the detailed route (in R11 the rounds made the
  routing worse), so 296 nets break the antenna rule.
- Hold at ff on `pk_data[66]` reads +0.054 ns in the ECO and -0.008 ns at
  sign-off. A hold margin of 0.12 ns in the ECO (run F5) did not move that
  path and raised the router's markers from 328 to 445, so the margin
  stayed at 0.05 ns; the cause is not yet read.
- The ECO's setup repair sizes cells only: buffer removal crashed it and
  buffering stopped on `RSZ-0074` (R12).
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
sign-off; run F4 took 2 h 24 min in two parts (60 minutes of detailed
routing, 24 of sign-off).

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
