# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Routed block](runs/route.png)

The picture is the routed block of run F27 (the base revision signed off on
the current RTL, built from a clean clone; run record F27), drawn from its GDS by `scripts/gds_picture.py` (the script of
`make picture-routed`): the seven SRAMs dark, the met5 supply straps across
the block, and the signal wiring of the central channel, where the engine
and the list banks stand, between the two macro rows. The placed block of
run R7, with the registers coloured by unit, is in `runs/place.png`.

## State of the current RTL (runs F27 and F27e)

The RTL resets the port registers one edge before the logic behind them
(block specification, section 10.1). Both revisions are laid out by the
steps of `make signoff` at 8 threads, in two folders (run record F27,
section 1): run F27 built the base revision from a clean clone of 762ad3f
and ran its sign-off and own steps; run F27e ran the changed revision's
steps with the files of 499199d on F27's base. 499199d changes only the
changed revision's leaf choice and the block specification, so the base
revision's steps read the same files in both commits. No single
uninterrupted `make signoff` of the current commit has run.

- `bsu` is **signed off on the current RTL**: SIGNOFF PASS bsu, 29 passed,
  with no `bsu` row in `signoff/pending`, and every own step passed (scan
  shift of the final netlist, four-state check, clock report, flow timing,
  floorplan, density, trace compare identical over 50,585 clk cycles,
  hand-off views one corner a session). Setup +0.451 / +2.209 / +2.926 ns
  at ss / tt / ff, on `pk_valid` to an ingest gate copy at every corner.
- Figures of F27 against release 1.0's table below are in run record F27,
  section 4. Better: setup at ss (+0.451 ns against +0.409 ns), hold in
  func mode (+0.067 ns at ff against +0.049 ns), clock-pin slew (112.45
  ps), port registers in func mode, list bank to engine (0.409 ns at ss
  against 0.568 ns). Worse, each within its limit: setup at tt and ff
  (+2.209 and +2.926 ns against +2.261 and +2.947 ns), in shift mode
  (+2.373 ns against +2.769 ns, on the reset bypass's repeater chain, a
  shift-mode path that the ECO stage does not read), hold in shift mode at
  tt (+0.118 ns against +0.119 ns), port registers in shift mode (0.469 ns
  against 0.343 ns at ss), skew of `clk` (0.808 ns at ss against 0.712 ns;
  the specification's 0.6 ns, which sign-off does not judge, is missed as
  before) and of `ring_clk` (0.090 ns against 0.081 ns), macro clock pins'
  range (-0.302 to +0.219 ns), density near the engine (47.9% against
  45.6%).
- `bsu_eco` is **not signed off**. On F27's base (run F27e, run record F27,
  section 5) it meets setup (+0.424 ns at ss), hold, the frozen design, the
  capacitance limit and the clock-pin slew limit (115.99 ps at tt, none of
  5,542 pins over), with 388 of the 400 changes. The patch spreads the
  new flops over the clock leaves near them (block specification, section
  15.8; each new flop a leaf has taken counts as 100 um of distance,
  `eco/eco_patch.py`). It misses slew on 69 pins at ss and 5
  at tt (F26 137 and 4), listed in its slew row in `signoff/pending`.
  Its full sign-off run, with the rows of 499199d, gave SIGNOFF FAIL
  bsu_eco, 29 passed, failed only on electrical, where a capacitance row
  covered nothing (now removed); with the row now in `signoff/pending`, `signoff run
  --only electrical,clocks,slack` on the same layout gave electrical OPEN,
  clocks and slack PASS. Its own steps (eco-check and its failing copy,
  scan shift, hand-off views) passed.

The table of targets below is release 1.0's, from the layout of the RTL
before this change (runs F12 to F17).
`runs/signoff.csv` holds the recorded figures of F27 (`bsu`) and F27e
(`bsu_eco`), written by `signoff run --record`. A clean-clone CI dry run of
499199d with an empty HOME printed `ci: 30 passed, 0 failed` (32 min 55 s,
beside run F27e on the same cores); the commits after it change the README,
run records, recorded figures, picture and pending rows only.

## Release 1.0

Release 1.0 is run F17: `make signoff` from a clean clone of 873523c at
8 threads, run once from start to end (2 h 31 min, `signoff: 14 passed, 0
failed`), and the two `--release` runs on its layouts (run record F17).
The commits after 873523c change only the README, run records and
documents. F17's final databases of both revisions equal run F15's byte
for byte, so the layout figures of F15 hold for the release.

- The base revision `bsu` is **signed off**: F17's sign-off run gave
  **SIGNOFF PASS bsu: 29 passed** with no `bsu` row in `signoff/pending`,
  every own step of the base revision passed, and `signoff run
  signoff/bsu.toml --release` on F17's layout gave **SIGNOFF PASS bsu: 30
  passed**.
- The changed revision `bsu_eco` is **not signed off**. It meets setup,
  hold, clock-pin slew, routing, antennas, DRC, LVS, equivalence, the
  frozen-design check and the 400-cell goal, and misses the slew limit on
  147 pins at ss (24 at tt, 10 at ff) and the capacitance limit on one pin
  at ss, with 397 of its 400 changes spent. F17's sign-off run gave
  SIGNOFF OPEN bsu_eco with 29 checks passed and only the electrical check
  open, and `signoff run signoff/bsu_eco.toml --release` on F17's changed
  layout gave **SIGNOFF FAIL bsu_eco: 30 passed; failed: electrical** (not applicable: lock, levels, faults): a release run admits no open row, and
  the electrical check fails only where its two pending rows stand. The
  slew and capacitance targets stayed missed after three different
  attempts (below), so the rows in `signoff/pending` give the best figures
  and causes, and the release goes on from F17's routed databases of both
  revisions.

`make signoff` builds both revisions' routed databases, GDS, netlists and
hand-off views (`make handoff`, `make eco-handoff`) from the repository; the
ECO scripts are in `eco/`, and the ECO patch is `eco/rtl.patch` with the
netlist logic `eco/eco_logic.sv` (testbench and model changes in
`eco/tb.patch` and `eco/model.patch`). The sign-off runs record their figures
in `runs/signoff.csv` (written by `signoff run --record`); the lines there
are now F27's (`bsu`) and F27e's (`bsu_eco`).

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from. The `bsu` figures come from runs F12
and F14 and hold for F15 and F17, whose layouts equal theirs (run records
F11, E11 and F17); the verification figures of `bsu` come from F17. The
`bsu_eco` figures come from run F15's changed revision, commit b6c41f7
(run record E15), whose layout F17 (873523c) repeats byte for byte.

Three causes found since run F9 gave most of the base revision's closure
(run record F11):

- The scan stitch ordered each chain by x alone (its two sorts stood the
  wrong way round), so every hop ran between far bands: 1.42 m of scan wire
  on F9's block, most of F9's slew misses, and the antenna diodes and
  congestion of the central channel. In band order the chains take
  0.134 m. Global routing went from 7.13 m and 11,311 diodes to 4.66 m and
  1,654, detailed routing ended at 0 markers in 10 passes (F9: 885 after
  15), and setup went from -0.520 ns to +0.490 ns at sign-off.
- The leaf buffer of `u_tile2_slot1`'s read-data registers, which stand in
  the exclusive ring region, was pushed out of the region 345 um from them;
  clock drivers of ring-group registers now join the ring group. Clock-pin
  slew at tt fell from 175.3 to 122.2 ps.
- The ECO stage's antenna rounds reroute nets after its electrical repair.
  A scripted repair on the ECO stage's extracted block (`flow/eco_slew.tcl`)
  now takes the nets still over the slew limit, and only those, with a
  second pass on the re-extracted block (trial T26: 94 pins to 0).

The changed revision went from -1.153 ns of setup, 694 slew pins and 10
clock pins over (F14) to the figures below by these changes (run record
E15):

- The width check and the amplitude floor moved from stage M to stage U
  (specification, section 15.6). The floor compare of stage M read the
  scale's multiplier and could not meet the period; in stage U the floor is
  a zero test of the subtraction's result and the width check reads
  registers. The patch went from 303 to 188 gates and from 36 to 32 flops.
- The ECO stage gives each new input the nearest buffered copy of its base
  net, stitches each new flop again next to its chain's nearest flop once
  placed, keeps estimated places out of the macros, and weights the nets
  of macro inputs; clock leaves take 8 loads free.

| Target | Limit | `bsu` measured | Run, commit | `bsu_eco` measured (runs F15, b6c41f7, and F17, 873523c) |
|---|---|---|---|---|
| Setup, func, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | +0.409 ns at ss_100C_1v60 (F9 -0.520 ns), +2.261 ns at tt, +2.947 ns at ff | F14, 9c71743 (equal to F12, 7d983b9) | +0.201 ns at ss, TNS 0 (F14 -1.153 ns); +2.268 ns at tt, +2.950 ns at ff |
| Hold, func, all corners, 0.05 ns uncertainty | slack >= 0 | +0.391 ns (ss), +0.120 ns (tt), +0.049 ns (ff) | F14, 9c71743 (equal to F12, 7d983b9) | +0.357 / +0.098 / +0.038 ns |
| Shift mode, 50 ns | slack >= 0 | setup +2.769 ns at ss; hold +0.311 / +0.119 / +0.049 ns (ss / tt / ff) | F14, 9c71743 (equal to F12, 7d983b9) | setup +2.612 ns at ss; hold +0.310 / +0.098 / +0.038 ns |
| Clock-pin slew at tt_025C_1v80 | <= 0.15 ns | 122.2 ps worst (F9 175.3 ps) | F14, 9c71743 (equal to F12, 7d983b9) | 140.9 ps worst, none over (F14 155.3 ps on 10 pins) |
| Port registers around the mean arrival of `clk` | within 0.5 ns (func), 1.5 ns (shift) | func 0.343 / 0.174 / 0.108 ns at ss / tt / ff, shift 0.343 / 0.183 / 0.113 ns, none of 440 (func) or 5,354 (shift) over | F14, 9c71743 (equal to F12, 7d983b9) | func 0.350 / 0.177 / 0.109 ns, shift 0.353 / 0.193 / 0.118 ns, none over |
| Macro clock pins against the registers' mean of `clk` | each within 0.5 ns (specification, section 12.6) | -0.239 to +0.054 ns at ss, -0.122 to +0.054 ns at tt, -0.076 to +0.034 ns at ff (clock report) | F14, 9c71743 (equal to F12, 7d983b9) | not measured (the clock report runs on `bsu`; the tree is frozen) |
| Clock skew and insertion of `clk`, func, ss / tt / ff | about 4 ns insertion at ss, skew 0.6 ns, 0.3 ns list bank to engine (specification, section 12.6) | 0.712 ns, 2.96 to 3.67 ns / 0.375 ns, 1.67 to 2.04 ns / 0.232 ns, 1.12 to 1.35 ns; list bank to engine 0.568 / 0.318 / 0.203 ns, over the specification's 0.6 and 0.3 ns at ss (F11 before the slew repair's clock copies: 0.665 and 0.497 ns) (`make clock-report`) | F14, 9c71743 (equal to F12, 7d983b9) | not measured by the clock report; sign-off's skew figure 0.703 ns at ss |
| Clock skew and insertion of `ring_clk`, func, ss / tt / ff | none set | 0.081 ns, 1.08 to 1.16 ns / 0.048 ns, 0.61 to 0.66 ns / 0.033 ns, 0.42 to 0.45 ns | F14, 9c71743 (equal to F12, 7d983b9) | not measured |
| Slew, capacitance, fanout (Liberty and SDC) | none over | none over (F11 94 slew pins at ss, F9 1,159); port buffers on every input | F14, 9c71743 (equal to F12, 7d983b9) | 147 slew pins over at ss, 24 at tt, 10 at ff; 1 capacitance pin at ss (147 fF against 102.5 fF); fanout none over (F14 694 and 15 at ss) |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 45.6% and 21.6% on the repaired database (`make check-density-routed`) | F14, 9c71743 (equal to F12, 7d983b9) | not measured |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | F14, 9c71743 (bench in sign-off) | 3,526 (changed bench in sign-off) |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 | n/a |
| Cells at RTL freeze | about 36,000 | 43,230 at `LIST_DEPTH` 64 (43,223 in F12's synthesis) | P4, 359dab2 | n/a |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06% starting, 52.27% after routing (no fill) | F14, 9c71743 (equal to F12, 7d983b9) | 52.39% after routing (no fill) |
| Testbench on RTL | BENCH PASS in every run | 16 of 16 items | F17, 873523c | 16 of 16 items in sign-off (F17) |
| Gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | F17, 873523c | 24 of 24 (F17) |
| Coverage | 90% lines and branches | 99.65% lines (574 of 576), 98.99% branches (294 of 297), no exclusion (passes in sign-off; F14 98.65% branches) | F17, 873523c | 99.65% lines (577 of 579), 99.00% branches (296 of 299) in sign-off (F17) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 (passes in sign-off) | B1, c355d3e; F17, 873523c | 29 of 30, 19 of 20 in sign-off (F17); the draw from the changed modules reaches the width check, the floor's OR and the new registers (`make eco-mutants-changed`, 2a6205a) |
| Equivalence, final netlist to synthesized and to RTL | proved | equiv 6 of 6, rtl 7 of 7; 13 of 17,108 compare points of rtl rest on 20,000 random cycles, not a proof | F14, 9c71743 (equal to F12, 7d983b9) | equiv 6 of 6, rtl 7 of 7 (14 of 17,202 points on random cycles, not a proof), `frozen` 8 of 8 |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact on the final netlist; 0.134 m of scan wire in band order (F9 1.42 m) | `make scan-shift-final`, F12, 7d983b9 | 5,540 flops, chains of 769 to 770 and 154, all shift intact (`make eco-scan-shift`) |
| Global route overflow | 0 | 0 | F14, 9c71743 (equal to F12, 7d983b9) | 0 in the ECO stage's incremental route |
| Routing (router's checker, sign-off) | no marker, open or short | 0 | F14, 9c71743 (equal to F12, 7d983b9) | 0 |
| Antennas | none | 0 nets (F9 45) | F14, 9c71743 (equal to F12, 7d983b9) | 0 nets |
| LVS | clean | clean (SRAMs are black boxes) | F14, 9c71743 (equal to F12, 7d983b9) | clean |
| DRC (kit deck) | clean | 0 markers | F14, 9c71743 (equal to F12, 7d983b9) | 0 markers |
| Static IR drop at the workload's power (84.9 mW, an estimate: SRAM power is Liberty's only) | 3% per rail | 0.21% on VDD and on VSS | F14, 9c71743 (equal to F12, 7d983b9) | 0.21% at 85.17 mW |
| ECO instances added, resized or moved | <= 400 | n/a | | 396 added, 0 resized, 1 moved (397 of 400, goal passes), 3 dead cells removed (F14 400) |
| Early sign-off run on the synthesized netlist | PARTIAL with nothing failed | passes on the placed database (`make early`) | CI dry run | PARTIAL, one `tool:` row: the two scan false paths on the unstitched netlist (`make eco-early`, CI dry run of b6c41f7) |

Open items, beside the rows above that miss:

- `bsu_eco` is not signed off. Release 1.0's layout (F15, F17) missed the
  slew limit on 147 pins at ss, 24 at tt and 10 at ff and the capacitance
  limit on one pin, with 397 of the 400 changes spent (the column above).
  On the current base revision (run F27e, the row in `signoff/pending`) it
  misses slew on 69 pins at ss and 5 at tt, with 388 of the 400 changes;
  setup, hold, clock-pin slew, capacitance and the frozen design are met.
  The attempts at the electrical class: the repair on the extracted block
  (E12, E13, F14: 694 slew pins at ss), the width rule in stage U with 115
  fewer gates (E15: 198), the ECO stage's places and taps (E18 to E20,
  F15: 147), one repeater for each new net (F15b: 149, 84 and 39 at ss, tt
  and ff, not kept), antenna diodes that move with their loads (F24: 96).
  No isolating buffer for new loads on a base net was tried (run record
  F27, section 6).
- The base revision's setup at tt and ff, +2.209 and +2.926 ns on run F27,
  is below release 1.0's +2.261 and +2.947 ns, on `pk_valid` to the ingest
  gate copies (0.9 mm from the west edge), and its shift-mode setup,
  +2.373 ns against +2.769 ns, on the reset bypass's chain of `clkbuf_2`
  repeaters, which the ECO stage does not read since it times func mode
  only (run record F26, section 6, read on F26's layout).
- The slew repair (`flow/eco_slew.tcl`) keeps the ECO stage's block when
  its routing ends with more antenna nets than before. In run F20 this
  threw away a repair of 27 nets, over two SRAM address pins that no diode
  mends; the repair now puts antenna buffers at such pins (c73541f), as the
  ECO stage does. It still counts the antenna nets before its routing after
  its incremental route has started (run record E11, section 5).
- The tree misses two of the specification's own values (section 12.6),
  which sign-off does not judge: on run F27's layout the skew of `clk` at
  ss is 0.808 ns against 0.6 ns, and list bank to engine 0.409 ns against
  0.3 ns (release 1.0: 0.712 and 0.568 ns).
- The early sign-off run of `bsu_eco` lists one `tool:` row in
  `signoff/pending`: on the unstitched netlist the two scan false paths fail
  as matching no path, where the command's help says that exception
  matching is left unjudged there. It was run again with sign-off 1.6d in
  the CI dry run of 05cb23c (`make eco-early`), on the synthesized netlist
  of the changed revision, with the same result. The base revision's early run on the stitched
  placement, with the same constraints, stands in.
- Clock nets have no non-default rule and are not routed ahead of the signal
  nets: a rule of twice the spacing stalled global routing (route record,
  section 22), and the tools offer no command to route clock nets first.
- `RSZ-0074` (buffering in the ECO's setup repair) did not repeat on F6's
  block with the current tools (trial T15); its cause is not found.
- The SRAM timing views are typical only, so paths through the SRAMs are
  estimates, and the SRAMs' power is Liberty's only, so power and IR drop
  are estimates too.

## Using it

The tools are the machine's: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3, and the `signoff` command, which is the project's
sign-off and is needed by `make bench`, `make mutants`, `make early` and
`make signoff`. The kit is sky130A in `$PDK_ROOT` with the sky130hd platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, the testbench, coverage and mutants through `signoff`, the own
checks, the flow through placement with its checks, `signoff run --early` on
the placed database and the scan shift simulation, and ends with the count of
passed and failed steps. The steps on the placed database run in one queue
and the steps on the sources in a second one beside it, within 15 cores. Each
step writes its log to `build/ci/`, and the end of a failed step's log is
printed. It also runs the changed revision's model checks, bench, mutants
and coverage, its early sign-off run on its synthesized netlist, and its
checks that must fail, and the reset-edge checks of both revisions. From a
clean clone of 6d0f4c8 it took 18 min 58 s with an empty HOME, beside run
F19 (30 steps passed, 0 failed). The block is flat, so sign-off timing is already flat timing.

`make signoff` rebuilds the block to GDS and runs, one after the other,
`signoff run signoff/bsu.toml --record`, the scan shift of the final
netlist, the four-state reset check, the clock report, the floorplan and
density checks, the port-trace comparison and the hand-off views, then the
changed revision's ECO stage, its sign-off run, own check, scan shift and
hand-off views, and counts the steps that fail. Run F17 took 2 h 31 min
at 8 threads: 1 h 03 min from synthesis to the base revision's GDS, 27 min
for the base revision's sign-off run and own steps, 38 min from the patch
to the changed revision's GDS (patch and ECO stage 4 min, route 11 min, the
two repair passes with their extractions 22 min), 20 min for its sign-off
run and 3 min for its own checks and hand-off views. F15 and F14 had taken
1 h 11 min and 2 h 08 min to the base revision's GDS with trial runs
beside them on the same cores, and F9 5 h 20 min to the end of its
sign-off.

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make xcheck` | Four-state reset check in Icarus |
| `make trace-compare` | Port traces against the RTL before timing work |
| `make reset-ports` | Port registers against the edges at which each reset acts, on the RTL with `LIST_DEPTH` 64 and 128 (`make eco-reset-ports` for the changed revision, `make reset-ports-fails` for its failing copy) |
| `make synth floorplan pdn place` | Flow stages, each with its database in `build/bsu/` |
| `make cts groute droute finish` | Clock tree, routing, final views and GDS |
| `make flow-ci` | Flow through placement, constraint and floorplan checks |
| `make check-density` | Placement density near the engine and the ring node |
| `make picture` | Layout picture of the placed block |
| `make eco` | Extraction, last timing repair and antenna rounds on the routed block, then the slew repair of the nets still over the limit (`flow/eco_slew.tcl`) |
| `make picture-routed` | Picture of the routed block from its GDS |
| `make handoff` | LEF, Liberty per corner, SPEF, netlist and SDC for integration |
| `make signoff` | Whole flow to GDS, `signoff run signoff/bsu.toml` and the own checks, then the ECO stage, `signoff run signoff/bsu_eco.toml`, its own checks and both revisions' hand-off views |
| `make clock-report` | Clock skew and insertion per clock, mode and corner, and the outline's utilization |
| `make scan-shift-final` | Shift simulation of every chain of the final netlist |
| `make check-density-routed` | Change-provision density on the repaired database |
| `make scan-shift` | Shift simulation of every scan chain, with the last flop of each chain and the rule that none ends on a synchronizer first stage |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run --only coverage` |
| `make flow-timing` | The flow's extracted slack per mode and corner |
| `make eco-sources` | Copy of the sources with the changed revision's patches applied |
| `make eco-bench eco-mutants eco-coverage` | The changed revision's bench, mutants and coverage through `signoff` |
| `make eco-synth eco-patch eco-route` | The changed revision's synthesis, ECO stage on `build/bsu/final.odb`, route, repair on the extracted block (`eco/eco_fix.tcl`, two passes), finishing stage and GDS |
| `make eco-check` | Macros, met4 straps, new flops on existing leaves and chains |
| `make eco-early` | `signoff run --early` on the changed revision's synthesized netlist |
| `make eco-handoff` | The changed revision's hand-off views in `build/bsu_eco/handoff/` |

## Documents

- Block specification, with floorplan and clocking (`doc/spec.rst`)
- Interface specification, ports, registers and ordering rules (`doc/interface.rst`)
- Design review, the findings and their tests (`doc/design_review.rst`)
- Verification, the testbench runs and own checks (`doc/verification.rst`)
- Integration notes (`doc/integration.rst`)
- Run table and run records (`runs/`)
