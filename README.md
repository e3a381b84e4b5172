# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Routed block](runs/route.png)

The picture is the routed block of run F12 (a clean `make signoff` of
7d983b9), drawn from its GDS by `scripts/gds_picture.py` (the script of
`make picture-routed`): the seven SRAMs dark, the met5 supply straps across
the block, and the signal wiring of the central channel, where the engine
and the list banks stand, between the two macro rows. The placed block of
run R7, with the registers coloured by unit, is in `runs/place.png`.

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from.

The base revision `bsu` is **signed off**. Run F12, `make signoff` from a
clean clone of 67c2253 at 8 threads, with the slew repair's second pass
(7d983b9) pulled in during detailed routing and the run restarted at its
ECO stage (run record F11, section 7), built the block to GDS, and its
sign-off run failed only on pending rows that nothing failed under any
more; with those rows removed (1423dc4), sign-off on the same layout (run
F12b) gave **SIGNOFF PASS bsu: 29 passed** (not applicable: lock, frozen, levels, faults,
record). Every own step of F12 passed: scan shift of the
final netlist, the four-state check, the clock report, the flow's timing
(equal to sign-off's), the floorplan and density checks, the port-trace
comparison and the hand-off views. The changed revision `bsu_eco` is not
signed off (below). Run record `runs/F11_signoff.rst` covers F10 to F12,
the trials and the changed revision's runs E8 to E10.

Three causes found since run F9 gave most of it (run record F11):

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

The changed revision `bsu_eco` has its RTL, testbench and model changes as
patches in `eco/`, which `make eco-sources` applies to a copy. Its bench,
mutants and coverage pass. Its ECO stage on the base revision's final
database adds 356 cells, plans 3,206 nets again and now routes to 0 router
markers (run E9 on F11's block). Its sign-off on F11's block (run E9) gave SIGNOFF FAIL with 26 checks
passed: routing, DRC, LVS, equivalence, `frozen`, the gate-level runs, IR
drop and the 400-cell goal pass, and `make eco-check`, its failing copy and
the scan shift of the changed netlist pass; setup, slew, capacitance, clock
pin slew and 4 antenna nets miss (table, open items). On F12's block (run E10, the base of the hand-off) it gave SIGNOFF
FAIL with 26 checks passed: the same misses, and a hold miss of 0.5 ps at
ff on one scan input, now listed as well; with the pending list of
26c0fd1, sign-off on the same layout gives SIGNOFF OPEN with 27 checks
passed and nothing failed (run E10b). Its routed database, GDS and hand-off
views exist (`make eco-route`, `make eco-handoff`).

| Target | Limit | `bsu` measured | Run, commit | `bsu_eco` measured (run E10 on F12's block, 7d983b9) |
|---|---|---|---|---|
| Setup, func, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | +0.409 ns at ss_100C_1v60 (F9 -0.520 ns), +2.261 ns at tt, +2.947 ns at ff | F12, 7d983b9 | -3.170 ns at ss, 10 of 12,726 endpoints, TNS -10.82 ns (width-window path to `u_floor`; E9 -3.422 ns); +2.257 ns at tt, +2.945 ns at ff |
| Hold, func, all corners, 0.05 ns uncertainty | slack >= 0 | +0.391 ns (ss), +0.120 ns (tt), +0.049 ns (ff) | F12, 7d983b9 | +0.214 / +0.022 / -0.0005 ns: one scan-input endpoint misses at ff (E9 +0.005 ns) |
| Shift mode, 50 ns | slack >= 0 | setup +2.769 ns at ss; hold +0.311 / +0.119 / +0.049 ns (ss / tt / ff) | F12, 7d983b9 | setup +2.124 ns at ss; hold +0.214 / +0.022 / -0.0005 ns (the same endpoint) |
| Clock-pin slew at tt_025C_1v80 | <= 0.15 ns | 122.2 ps worst (F9 175.3 ps) | F12, 7d983b9 | 463.9 ps, 57 of 5,544 pins over (new flops on far leaf drivers) |
| Port registers around the mean arrival of `clk` | within 0.5 ns (func), 1.5 ns (shift) | func 0.343 / 0.174 / 0.108 ns at ss / tt / ff, shift 0.343 / 0.183 / 0.113 ns, none of 440 (func) or 5,354 (shift) over | F12, 7d983b9 | passes |
| Macro clock pins against the registers' mean of `clk` | each within 0.5 ns (specification, section 12.6) | -0.239 to +0.054 ns at ss, -0.122 to +0.054 ns at tt, -0.076 to +0.034 ns at ff (clock report) | F12, 7d983b9 | not measured |
| Clock skew and insertion of `clk`, func, ss / tt / ff | about 4 ns insertion at ss, skew 0.6 ns, 0.3 ns list bank to engine (specification, section 12.6) | 0.712 ns, 2.96 to 3.67 ns / 0.375 ns, 1.67 to 2.04 ns / 0.232 ns, 1.12 to 1.35 ns; list bank to engine 0.568 / 0.318 / 0.203 ns, over the specification's 0.6 and 0.3 ns at ss (F11 before the slew repair's clock copies: 0.665 and 0.497 ns) (`make clock-report`) | F12, 7d983b9 | not measured |
| Clock skew and insertion of `ring_clk`, func, ss / tt / ff | none set | 0.081 ns, 1.08 to 1.16 ns / 0.048 ns, 0.61 to 0.66 ns / 0.033 ns, 0.42 to 0.45 ns | F12, 7d983b9 | not measured |
| Slew, capacitance, fanout (Liberty and SDC) | none over | none over (F11 94 slew pins at ss, F9 1,159); port buffers on every input | F12, 7d983b9 | 1,249 slew and 65 capacitance pins over at ss (the patch's unbuffered nets, SRAM `din0[0]` and `dout1[0]`) |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 45.6% and 21.6% on the repaired database (`make check-density-routed`) | F12, 7d983b9 | not measured |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | F12, 7d983b9 (bench in sign-off) | 3,526 (changed bench, `make eco-bench`, e761884) |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 | n/a |
| Cells at RTL freeze | about 36,000 | 43,230 at `LIST_DEPTH` 64 (43,223 in F12's synthesis) | P4, 359dab2 | n/a |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06% starting, 52.27% after routing (no fill) | F12, 7d983b9 | 52.35% |
| Testbench on RTL | BENCH PASS in every run | 16 of 16 items | F12, 7d983b9 | 16 of 16 items in sign-off |
| Gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | F12, 7d983b9 | 24 of 24 |
| Coverage | 90% lines and branches | 99.65% lines, 98.65% branches, no exclusion (passes in sign-off) | F12, 7d983b9 | 99.66% lines, 98.66% branches (`make eco-coverage`, e761884) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 (passes in sign-off) | B1, c355d3e; F12, 7d983b9 | 29 of 30, 19 of 20; the draw from the changed modules reaches every changed term (`make eco-mutants`, `make eco-mutants-changed`, e761884) |
| Equivalence, final netlist to synthesized and to RTL | proved | equiv 6 of 6, rtl 7 of 7 | F12, 7d983b9 | equiv 6 of 6, rtl 7 of 7, `frozen` 8 of 8 |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact on the final netlist; 0.134 m of scan wire in band order (F9 1.42 m) | `make scan-shift-final`, F12, 7d983b9 | 5,544 flops, chains of 770 and 154, all shift intact (`make eco-scan-shift`) |
| Global route overflow | 0 | 0 | F12, 7d983b9 | 0 in the ECO stage's incremental route |
| Routing (router's checker, sign-off) | no marker, open or short | 0 | F12, 7d983b9 | 0 |
| Antennas | none | 0 nets (F9 45) | F12, 7d983b9 | 5 nets (`dout1[0]` nets at new gates, one existing net planned again) |
| LVS | clean | clean (SRAMs are black boxes) | F12, 7d983b9 | clean |
| DRC (kit deck) | clean | 0 markers | F12, 7d983b9 | 0 markers |
| Static IR drop at the workload's power (84.9 mW, an estimate: SRAM power is Liberty's only) | 3% per rail | 0.21% on VDD and on VSS | F12, 7d983b9 | 0.21% at 85.3 mW |
| ECO instances added, resized or moved | <= 400 | n/a | | 356 / 0 / 0, 3 dead cells removed (goal passes) |
| Early sign-off run on the synthesized netlist | PARTIAL with nothing failed | passes on the placed database (`make early`) | CI dry run | PARTIAL, one `tool:` row: the two scan false paths on the unstitched netlist (`make eco-early`, CI) |

Open items, beside the rows above that miss:

- `bsu_eco` is not signed off (run E9 on F11's block, SIGNOFF FAIL with 26
  checks passed; rows in `signoff/pending`). Its setup misses by 3.42 ns on
  the width-window path from `u_buffer_ctrl.record_width_window` to
  `u_halo_engine.u_floor`; 1,341 pins miss slew and 67 capacitance at ss,
  because the patch's own nets are not buffered (buffering them took the
  patch past the 400 changed cells, run record E2, section 4), so new
  minimum-size gates drive SRAM `din0[0]` pins and the SRAM `dout1[0]` pins
  drive the patch's loads across the block; 57 clock pins reach 454 ps at
  tt, since the new flops join the leaf of their nearest register of the
  same unit and clock, whose driver can stand 200 to 350 um away; and 4
  `dout1[0]` nets break the antenna rule on met4. A smaller patch (fewer
  copied gates, buffers in its place), leaf choice by the driver's place,
  and a resized leaf driver where it serves are the next steps. Release 1.0
  is therefore not made.
- The tree misses two of the specification's own values (section 12.6),
  which sign-off does not judge: the skew of `clk` at ss is 0.712 ns against
  0.6 ns, and list bank to engine 0.568 ns against 0.3 ns (F11 0.665 and
  0.497 ns before the slew repair moved the far loads of two clock nets to
  copies of their buffers). Setup meets with +0.409 ns.
- The early sign-off run of `bsu_eco` lists one `tool:` row in
  `signoff/pending`: on the unstitched netlist the two scan false paths fail
  as matching no path, where the command's help says that exception
  matching is left unjudged there. It was run again with sign-off 1.6d this
  stop, with the same result. The base revision's early run on the stitched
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
checks that must fail. From a clean clone of 26c0fd1 it took 20 min 24 s
with an empty HOME, beside an 8-thread flow run (27 steps passed). The block is flat, so sign-off timing is already flat timing.

`make signoff` rebuilds the block to GDS and runs, one after the other,
`signoff run signoff/bsu.toml --record`, the scan shift of the final
netlist, the four-state reset check, the clock report, the floorplan and
density checks, the port-trace comparison and the hand-off views, then the
changed revision's ECO stage, its sign-off run, own check, scan shift and
hand-off views, and counts the steps that fail. Run F12 took about 2 h 15
min at 8 threads from synthesis to the end of the base revision's own steps
(placement 13 min, tree 4 min, global route 12 min, detailed route about 25
min, ECO stage with its slew repair about 40 min, sign-off about 25 min);
F9 had taken 5 h 20 min, mostly in detailed routing and the ECO stage's
router passes before the scan chains were put in band order. The changed
revision's part took about 32 minutes to its GDS in run E10 at 6 threads,
and its sign-off about 33 minutes.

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
| `make eco` | Extraction, last timing repair and antenna rounds on the routed block, then the slew repair of the nets still over the limit (`flow/eco_slew.tcl`) |
| `make picture-routed` | Picture of the routed block from its GDS |
| `make handoff` | LEF, Liberty per corner, SPEF, netlist and SDC for integration |
| `make signoff` | Whole flow to GDS, `signoff run signoff/bsu.toml` and the own checks, then the ECO stage, `signoff run signoff/bsu_eco.toml`, its own checks and both revisions' hand-off views |
| `make clock-report` | Clock skew and insertion per clock, mode and corner, and the outline's utilization |
| `make scan-shift-final` | Shift simulation of every chain of the final netlist |
| `make check-density-routed` | Change-provision density on the repaired database |
| `make scan-shift` | Shift simulation of every scan chain |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run --only coverage` |
| `make flow-timing` | The flow's extracted slack per mode and corner |
| `make eco-sources` | Copy of the sources with the changed revision's patches applied |
| `make eco-bench eco-mutants eco-coverage` | The changed revision's bench, mutants and coverage through `signoff` |
| `make eco-synth eco-patch eco-route` | The changed revision's synthesis and ECO stage on `build/bsu/final.odb` |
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
