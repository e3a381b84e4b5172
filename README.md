# Spoonsel-BSU

Spoonsel-BSU is the retroreflector blooming suppressor of an automotive
flash-lidar receiver. It takes the two strongest returns of every pixel of a
256 x 192 array from the histogram peak extractor in 22 x 22-pixel tiles,
finds saturated returns, subtracts each one's modelled lens halo from its
7 x 7 neighbourhood, and streams the cleaned tiles to the point-cloud builder
with a flag word for every return. It is one flat sky130hd block with seven
512 x 32 SRAMs, built to close at 75 MHz.

![Routed block](runs/route.png)

The picture is the routed block of run F9 (a clean `make signoff` of
daa7520, with the ECO stage of 63fe227 pulled in before that stage ran),
drawn from its GDS by `scripts/gds_picture.py` (the script of `make
picture-routed`): the seven SRAMs dark, the met5 supply straps across the
block, and the signal wiring of the central channel, where the engine and
the list banks stand, between the two macro rows. The placed block of run
R7, with the registers coloured by unit, is in `runs/place.png`.

## Targets and results

The targets are the specification's. Every figure names its run (records in
`runs/`) and the commit it came from. Neither revision is **signed off**.

The base revision `bsu` was last built and signed off from a clean checkout
in run F9 (record `runs/F9_signoff.rst`), whose sign-off figures fill the
table; rows that sign-off does not measure name the run they come from.
Sign-off gave SIGNOFF FAIL with 22 checks passed. Hold, IR drop, the port
register window, the macro clock balance, equivalence and the gate-level
runs pass. Setup in func at the slow corner (-0.520 ns), two clock pins'
slew at tt, electrical slew and capacitance and 45 antenna nets are open,
and the ECO stage's first antenna round left one short of a signal net with
VDD and one spacing marker, which fail routing, DRC and LVS. Every miss is
listed with its figure and cause in `signoff/pending`. The block is flat,
so sign-off timing is already flat timing. The own steps of F9 and the
changed revision's part of its `make signoff` had not ended when this was
written.

F8 carries the flow changes made at the causes of F6's misses. The flow now
extracts every corner with the kit's rules as sign-off does, and its timing
on F8's routed block agrees with sign-off's within 1 ps in every mode and
corner it times (F6: -0.260 ns against -0.670 ns). The rebuilt `clk` tree
puts the registers 3.28 to 4.26 ns after the pin at ss (F6 5.93 to 7.66 ns),
with 0.978 ns of skew (F6 1.730 ns) and 0.415 ns between list banks and
engine (F6 1.342 ns). The electrical misses at ss fell from 1,108 nets to
397. F8's setup miss came from its ECO stage, whose incremental route sent
repair nets on long detours because the stage destroyed the old wires
itself and the router kept them on its grid as blockages.

Run F8b repeated the ECO stage on F8's routed block with that fault mended
(d5a236a), ran one antenna round and was signed off (record F8, section 13):
SIGNOFF OPEN with 25 checks passed, setup -0.990 ns (370 endpoints, TNS
-89.6 ns), 29 antenna nets, 1,428 slew and 7 capacitance pins at ss, and the
same two clock pins at 175.3 ps; routing, DRC and LVS pass. On F8b's block
a second antenna round (trial T18) and a buffer beside each gate pin still
over the rule (trial T19) left no antenna net. F9 ran with both in its ECO
stage and with the weakest buffers kept out of its repair, which had put a
`clkbuf_1` on F8b's worst path. That took setup from -0.990 to -0.520 ns,
but F9's first round ended at 4 router markers, and the later steps waited
for a clean routing and never ran. They now run on a routing with under 100
markers (ac1ec74), and global routing repairs setup to a 0.5 ns margin
(6f2ff27, trial T21: -0.311 ns at the stage's end from -1.658 ns). No run
has used those two changes yet.

The changed revision `bsu_eco` has its RTL, testbench and model changes as
patches in `eco/`, which `make eco-sources` applies to a copy. Its bench,
mutants and coverage pass, and its early sign-off run passes but for one
tool row (table). Its ECO stage adds 354 cells to the base block. Since run
E5 the stage plans the existing signal nets that cross the new cells'
gcells again with the patch, on met2 to met4, and its incremental global
route ends without overflow (E4: 2,271 edges) at +0.012 ns of setup on the
stage's own routes. Sign-off's `equiv` and `frozen` checks passed on the
global-routed database of trial E3. The detailed route of those 4,599 nets
starts from 79,453 markers and fell by 15 to 18% a pass in E5, so no routed
database of `bsu_eco` exists yet (run record E2, section 6).
`make signoff` builds it after the base revision.

| Target | Limit | `bsu` measured | Run, commit | `bsu_eco` measured |
|---|---|---|---|---|
| Setup, func, 5% OCV, 0.4 ns uncertainty, 13.333 ns | slack >= 0 | -0.520 ns at ss_100C_1v60, 357 of 12,633 endpoints, TNS -88.5 ns (F8 -6.454 ns, F8b -0.990 ns); +1.980 ns at tt, +2.768 ns at ff | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Hold, func, all corners, 0.05 ns uncertainty | slack >= 0 | +0.454 ns (ss), +0.188 ns (tt), +0.095 ns (ff) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Shift mode, 50 ns | slack >= 0 | setup +1.769 ns at ss; hold +0.394 / +0.162 / +0.080 ns (ss / tt / ff) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Clock-pin slew at tt_025C_1v80 | <= 0.15 ns | 175.3 ps worst, 2 of 5,508 pins over (F6 195.9 ps) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Port registers around the mean arrival of `clk` | within 0.5 ns (func), 1.5 ns (shift) | func 0.246 / 0.113 / 0.068 ns at ss / tt / ff, shift 0.609 / 0.365 / 0.237 ns, none over | F8, 2ab0f7c | not yet run: no routed database of `bsu_eco` |
| Macro clock pins against the registers' mean of `clk` | balanced: each within 0.5 ns (specification, section 12.6) | -0.278 to +0.312 ns at ss, -0.127 to +0.224 ns at tt, -0.075 to +0.143 ns at ff; mean -0.109 / -0.035 / -0.017 ns (clock report) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Clock skew and insertion of `clk`, func, ss / tt / ff | about 4 ns insertion at ss, 0.3 ns list bank to engine (specification, section 12.6) | 0.953 ns, 3.25 to 4.20 ns / 0.529 ns, 1.82 to 2.35 ns / 0.342 ns, 1.20 to 1.54 ns; list bank to engine 0.449 / 0.238 / 0.151 ns (`make clock-report`; shift the same) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Clock skew and insertion of `ring_clk`, func, ss / tt / ff | none set | 0.082 ns, 1.09 to 1.17 ns / 0.049 ns, 0.62 to 0.67 ns / 0.034 ns, 0.42 to 0.45 ns | F8, 2ab0f7c | not yet run: no routed database of `bsu_eco` |
| Slew, capacitance, fanout (Liberty and SDC) | none over | 1,159 pins over slew and 2 over capacitance at ss (F8 2,331 and 25, F6 6,752 and 14); port buffers on every input | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Density near engine and ring node (change provision) | <= 60% in 100 um windows | 53.4% and 23.8% on the repaired database (`make check-density-routed`) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Throughput `bench_tile_cycles` | <= 13,000 | 3,526 | F8, 09157b1 | 3,526 (changed bench, `make eco-bench`, e761884) |
| Cells at first synthesis | about 36,000 | 38,959 at `LIST_DEPTH` 64 | S1, 41dbf20 | n/a |
| Cells at RTL freeze | about 36,000 | 43,230 at `LIST_DEPTH` 64 | P4, 359dab2 | n/a |
| Outline | 3:2 at 46% starting utilization | 2754.32 x 1836.21 um, 46.06% starting, 54.43% after routing (no fill) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Testbench on RTL | BENCH PASS in every run | 16 of 16 items | F8, 09157b1 | 12 of 12 runs (`make eco-bench`, e761884) |
| Gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | F8, 2ab0f7c | not yet run: no routed database of `bsu_eco` |
| Coverage | 90% lines and branches | 99.65% lines, 98.65% branches, no exclusion | `make coverage` (`signoff --only coverage`) in CI, RTL of 28a29c0; passes in F8 | 99.66% lines, 98.66% branches (`make eco-coverage`, e761884) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | B1, c355d3e; passes in F8 | 29 of 30, 19 of 20; the draw from the changed modules reaches every changed term (`make eco-mutants`, `make eco-mutants-changed`, e761884) |
| Equivalence, final netlist to synthesized and to RTL | proved | equiv 6 of 6, rtl 7 of 7 (13 of 17,108 points by 20,000 random cycles) | F8, 2ab0f7c | `equiv` 6 of 6 and `frozen` 8 of 8 on the global-routed database of the ECO stage on F6's block (trial E3, 592eca8) |
| Scan | every flop, 8 chains | 5,508 flops, chains of 764 to 765 and 154, all shift intact on the final netlist | `make scan-shift-final`, F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Global route overflow | 0 | 0 | F8, 09157b1 | 0 in the ECO stage's incremental route on F8's block (run E5, a53e6ff; E4 2,271 edges) |
| Routing (router's checker, sign-off) | no marker, open or short | 2 markers: one met1 short of a signal net with VDD and one met2 spacing, left by the ECO stage's first antenna round (F8 and F8b 0) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Antennas | none | 45 nets after one antenna round (F8b 29, F8 401) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| LVS | clean | 1 short, the routing short above (F8 clean: 433,476 instances, 63,937 nets, 194 ports; SRAMs are black boxes) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| DRC (kit deck) | clean | 1 marker (m2.2), the routing spacing marker above (F8 0 of 236 rules) | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| Static IR drop at the workload's power (87.6 mW, an estimate: SRAM power is Liberty's only) | 3% per rail | 0.21% on VDD and on VSS | F9, 63fe227 | not yet run: no routed database of `bsu_eco` |
| ECO instances added, resized or moved | <= 400 | n/a | | 354 / 0 / 0, 3 dead cells removed, on the global-routed database of F8's block (run E5, a53e6ff; E1 copied 3,262) |
| Early sign-off run on the synthesized netlist | PARTIAL with nothing failed | passes on the placed database (`make early`) | CI dry run, 406b306 | PARTIAL, one `tool:` row: the two scan false paths on the unstitched netlist (`make eco-early`, CI) |

Open items, beside the rows above that miss:

- Setup: -0.520 ns in func at ss on F9's block. The worst paths run from
  the list banks' live bits through the priority chain to the engine's
  candidate registers and the list banks' clock gates, about 40 stages with
  14 placement and repair buffers (about 4.5 ns), and launch up to 0.35 ns
  after their capture clock. Global routing ends at -1.658 ns on its
  estimates, because the antenna repair's reroute sends a few critical nets
  round the full central channel (trial T17), and the stages before it
  repair to 0 ns with no margin.
- Antennas: 45 nets on F9's block after one round (F8b 29). The second
  round and the buffers at the gate pins left none on F8b's block (trials
  T18, T19), but no sign-off run has read a block built with them yet.
- Routing, DRC and LVS: F9's first antenna round left a met1 short of
  `_08305_` with VDD and a met2 spacing marker after its 24 passes.
- Clock routing: a rule of twice the spacing on the clock nets was taken
  off. On every clock net it stalled global routing (``GRT-0273``), and on
  the trunk alone it stalled the repair after global routing. Clock nets
  are not routed ahead of the signal nets, for which the tools offer no
  command. Two clock pins at tt remain over 150 ps, on a leaf buffer that
  stands 345 um from its register beside `u_tile2_slot1` (trial T20).
- Slew and capacitance: F8b's misses are mostly scan-enable and reset trees
  detoured round the central channel and the diodes on them, and the SRAM
  address pins (`scripts/electrical_classes.tcl`, run record F8, section
  13).
- `RSZ-0074` (buffering in the ECO's setup repair) did not repeat on F6's
  block with the current tools (trial T15); its cause is not found.
- The changed revision: its detailed route of the 4,599 nets that the
  stage plans again has not converged (E5: 22,702 markers after 5 passes at
  4 threads, 10 to 27 minutes a pass), so no routed database, GDS, sign-off
  run or hand-off view of `bsu_eco` exists and release 1.0 is not made. A
  session that reads the stage's stored guides reads -3.5 ns where the stage
  read +0.012 ns, on a base `nand2_1` that drives 0.123 pF of new loads
  (`u_halo_engine.scale[12]`).
- The early sign-off run of `bsu_eco` lists one `tool:` row in
  `signoff/pending`: on the unstitched netlist the two scan false paths fail
  as matching no path, where the command's help says that exception
  matching is left unjudged there. The base revision's early run on the
  stitched placement, with the same constraints, stands in.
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
checks that must fail. From a clean clone of 406b306 it took 18 min 46 s
with an empty HOME, beside an 8-thread flow run (27 steps passed). The block is flat, so sign-off timing is already flat timing.

`make signoff` rebuilds the block to GDS and runs, one after the other,
`signoff run signoff/bsu.toml --record`, the scan shift of the final
netlist, the four-state reset check, the clock report, the floorplan and
density checks, the port-trace comparison and the hand-off views, then the
changed revision's ECO stage, its sign-off run, own check, scan shift and
hand-off views, and counts the steps that fail. From a clean checkout it took 2 h 26 min at 8
threads (run F3), 65 minutes of it in detailed routing and about 30 in
sign-off; run F4 took 2 h 24 min in two parts (60 minutes of detailed
routing, 24 of sign-off), and run F6 2 h 38 min (56 minutes of detailed
routing, 36 of ECO with its router passes, 22 of sign-off). Run F8's stages
add up to about 3 h 50 min for the base revision (78 minutes of detailed
routing, 56 of ECO stage without its antenna round, 17 of sign-off); it ran
in ten starts, so the figure is taken from the stages (run record F8,
section 12).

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
