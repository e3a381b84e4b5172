.. ==========================================================================
.. F27_signoff.rst
.. Clean build of both revisions, and the leaf choice of the new flops (F27, F27e)
.. ==========================================================================

==============================================================================
F27 Clean build of both revisions, and the leaf choice of the new flops
==============================================================================

``make signoff`` from a clean clone of 762ad3f, run on two other machines,
failed the changed revision's clocks check at tt: 152.79 ps at
``u_halo_engine.cand_width[5]``'s clock pin, 8 of 5,542 pins over the 150
ps limit, in func and shift mode. No row of ``signoff/pending`` covered it. This record gives the clean build of the
base revision (F27), the cause of the miss, the change of 499199d to the
patch's leaf choice, and the changed revision laid out with it on F27's
base (F27e). Figures are sign-off's unless a line names a stage's log, the
flow's own timing or the scratch estimate of section 3.

1 Runs
======

=====  =========  ==========================================================
Run    Commit     What ran
=====  =========  ==========================================================
F27    762ad3f    clean clone, ``make finish`` (2 h 43 min), then ``make
                  signoff`` at 8 threads: ``signoff-run`` and every own
                  step of the base revision; stopped by hand once it
                  reached the changed revision's first step
                  (``eco-signoff``), before the patch
T27    762ad3f    trial: a copy of F27's folder, ``make eco-patch
                  ECO_THREADS=4`` (the patch and the ECO stage, no route)
F27e   499199d    clean clone of 499199d with F27's ``build/bsu`` (the
                  same inputs by their content stamps, so no base stage
                  ran again), then ``make signoff SIGNOFF_STEPS="eco-signoff
                  eco-check eco-check-fails eco-scan-shift eco-handoff"``
                  at 8 threads: the changed revision's steps of ``make
                  signoff``, from the patch to its hand-off views
=====  =========  ==========================================================

499199d changes only ``eco/eco_patch.py`` and the block specification, so
the base revision's steps of ``make signoff`` read the same files in both
commits, and F27's base results stand for 499199d. F27 and F27e together
are the steps of one ``make signoff`` of 499199d, run in two folders; no
single uninterrupted ``make signoff`` of 499199d was run.

2 The clock-pin miss of the changed revision
============================================

The patch gives each new flop a clock leaf (``eco/eco_patch.py``). Up to
499199d a leaf took new flops free of cost until it had 8 loads, and each
flop took the leaf whose driver stood nearest its estimated place. T27's
patch report (the leaf choice is a Python step, the same at any thread
count) gives five ``cand_width`` flops and ``write_data0[0]`` to
``clk_gate_net_1022``, a copy of the engine's clock gate
(``sdlclkp_4``) with 2 base loads: 8 loads, the 8 pins over in the failing
run. In T27's placement the five ``cand_width`` flops stood 90 to 125 um
from the gate copy, while the base loads of the engine's gate copies stand
within 10 to 30 um of their driver. The twelve record copies of
``u_buffer_ctrl`` went seven to ``clk_leaf_net_129`` and five to
``clk_leaf_net_128``, each with one base load.

Run F26's changed revision, routed at 4 threads on F26's base, read 146.4 ps
on its worst clock pin and passed; the clean builds on the other machines
route at 8 threads (``make signoff``'s count) and read 152.79 ps. F27's own changed
revision with the files of 762ad3f was not routed (section 1).

3 The change (499199d)
======================

Each new flop that a leaf has taken already now counts as 100 um of
distance in the choice (``LEAF_NEW_COST``), beside the 100 um for each load
over 8. The new flops spread over the leaves near them: on F27's base each
engine flop has a gate copy of its own (``cand_width[0]`` to ``[5]`` on
``clk_gate_net_1022``, ``999``, ``978``, ``1023``, ``1019`` and ``1013``),
the twelve record copies go one to three a leaf to six leaves (``128``,
``129``, ``130``, ``131``, ``62``, ``134``; ``clk_leaf_net_129`` takes three,
``record_width_window[0][1]``, ``[1][1]`` and ``[2][2]``, and
``clk_leaf_net_134`` one, ``record_width_window[2][3]``), and
``cfg_width_window`` and the ``dout1_q[0]`` flops keep their leaves. An
earlier text of this section said "two or three a leaf", which the patch
report does not bear out.

The estimate below came from a scratch OpenSTA script, not kept in the
repository: the tt library with the slow corner's extraction on F27's
repaired base block, and a least-squares fit of each leaf's worst clock-pin
slew to its load count and the half-perimeter of its pins. It reads about
4% above sign-off (worst leaf 117.3 ps against sign-off's 112.45 ps).

======================  ================================  =====================
Driver                  Fit at tt (ps)                    Fit error, RMS / max
======================  ================================  =====================
``clkbuf_4``, 267       19.2 + 6.87 a load + 0.41 an um   3.6 / 13.5 ps
``sdlclkp_4``, 1,261    24.4 + 6.22 a load + 0.44 an um   3.3 / 16.7 ps
======================  ================================  =====================

On the ECO stage's placement of 499199d the worst leaf with a new flop is
``clk_leaf_net_197`` (8 loads, 80 um), about 103 ps by the fit; the most
loaded engine copy is ``clk_gate_net_1013`` (5 loads), about 76 ps. On
F27e's routed block before the repair (the same script with the block's
slow extraction) the worst leaf with a new flop read 120.5 ps
(``clk_leaf_net_194``, 8 loads, one of them ``cfg_width_window[3]``), and
the worst leaf of the engine 80.0 ps.

The ECO stage's figures (``eco_stage.log``) changed with the choice: T27
(762ad3f) ended at +0.155 ns after sizing on the patch's routes with 227
cells added; F27e at +0.027 ns with 224 (-1.649 ns before that sizing).

4 F27, the base revision
========================

``make signoff-run`` gave **SIGNOFF PASS bsu: 29 passed** (not applicable:
lock, frozen, levels, faults, record), with no ``bsu`` row in
``signoff/pending``. Every own step passed: scan shift of the final netlist
(SCAN SHIFT PASS), XCHECK, clock report, flow timing, floorplan, density
47.9% and 23.0% against 60%, trace compare (identical over 50,585 clk and
13,489 ring_clk cycles) and the hand-off views one corner a session (ss
+0.461 / +0.455 ns, tt +2.252 / +0.154 ns, ff +2.955 / +0.067 ns, the
flow's extraction).

F27 is not F26's layout: F26 ran the ECO stage of 8e84cb3 on F24's routed
database, and F24 had started from F23's placement, while F27 builds every
stage from the clone. Its detailed route gave the same 2 markers and 84
antenna nets as F24's, but its final figures differ slightly.

==========================================  ===================  ===================  ==========
Figure                                      F27                  F26                  Release 1.0
==========================================  ===================  ===================  ==========
Setup, func, ss                             +0.451 ns            +0.481 ns            +0.409 ns
Setup, func, tt / ff                        +2.209 / +2.926 ns   +2.227 / +2.937 ns   +2.261 / +2.947 ns
Hold, func, ss / tt / ff                    +0.455 / +0.154 /    +0.452 / +0.151 /    +0.391 / +0.120 /
                                            +0.067 ns            +0.065 ns            +0.049 ns
Setup, shift, ss                            +2.373 ns            +2.386 ns            +2.769 ns
Hold, shift, ss / tt / ff                   +0.313 / +0.118 /    +0.314 / +0.118 /    +0.311 / +0.119 /
                                            +0.055 ns            +0.055 ns            +0.049 ns
Clock-pin slew at tt                        112.45 ps            112.4 ps             122.2 ps
Port registers, func, ss / tt / ff          0.172 / 0.093 /      0.171 / 0.094 /      0.343 / 0.174 /
                                            0.060 ns             0.061 ns             0.108 ns
Port registers, shift, ss / tt / ff         0.469 / 0.282 /      0.468 / 0.281 /      0.343 / 0.183 /
                                            0.181 ns             0.180 ns             0.113 ns
Skew of clk at ss / tt / ff (clock report)  0.808 / 0.453 /      0.808 / 0.454 /      0.712 / 0.375 /
                                            0.292 ns             0.292 ns             0.232 ns
List bank to engine at ss / tt / ff         0.409 / 0.234 /      0.404 / 0.232 /      0.568 / 0.318 /
                                            0.151 ns             0.149 ns             0.203 ns
Macro clock pins at ss, range               -0.302 to +0.219 ns  -0.301 to +0.216 ns  -0.239 to +0.054 ns
Skew of ring_clk at ss                      0.090 ns             0.092 ns             0.081 ns
Slew, capacitance, fanout                   none over            none over            none over
Density, engine / ring node                 47.9% / 23.0%        47.9% / 23.0%        45.6% / 21.6%
Utilization, routed                         52.33%               52.33%               52.27%
Cell area                                   554,322 um2          554,428 um2          n/a
Power (workload, tt) / IR drop              84.03 mW / 0.21%     84.01 mW / 0.21%     84.94 mW / 0.21%
Coverage, lines / branches                  99.66% / 99.01%      99.66% / 99.01%      99.65% / 98.99%
Mutants, all / control                      29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
==========================================  ===================  ===================  ==========

The worst setup path at every corner is ``pk_valid`` to the ingest gate
copy ``u_ingest.u_gate.u_cell_clone48``. Against release 1.0, F27 is
better in setup at ss, hold in func mode, clock-pin slew, port registers
in func mode and list bank to engine, and worse, each within its limit, in
setup at tt and ff, setup in shift mode, hold in shift mode at tt (by 1
ps), port registers in shift mode, the tree's figures (skew of clk and
ring_clk, macro clock pin range) and density near the engine.

5 F27e, the changed revision
============================

The patch placed 221 cells and removed 3 dead ones; the ECO stage ended at
+0.027 ns after sizing on the patch's routes (224 cells added). The route
ended at 0 markers and 5 antenna nets after two antenna rounds. The
repair's first pass read -1.888 ns on the extracted block and ended at
+0.170 ns with 385 of the 400 changes and 1 antenna net (3 rounds, a
scan-input net of a record copy); its second pass read -1.129 ns, sized 96
new cells, added 3 buffers and ended at +0.426 ns with 388 changes, 23
nets over the limits and 0 antenna nets; finish read +0.400 ns (the flow's
own timing). ``make signoff``'s ``eco-signoff`` step, with the pending
rows of 499199d, gave:

::

    FAIL  electrical   15 of 20 items passed
        fail pending/capacitance/*: nothing fails under the pending row bsu_eco:electrical:capacitance/*: remove the row
        fail slew/func/ss_100C_1v60: 69 pins over; worst eco_79/B 0.9214 ns (at most 0.5) ... [open: ...]
        fail slew/func/tt_025C_1v80: 5 pins over; worst eco_79/B 0.5367 ns (at most 0.5) ... [open: ...]
    PASS  slack        36 of 36 items passed
    PASS  frozen       8 of 8 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL bsu_eco (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record

The clocks check passes: 115.99 ps at tt (``u_regs.tile_count[16]``'s
clock pin), none of 5,542 pins over. The capacitance row is gone from
``signoff/pending`` and the slew row gives F27e's figures. With them,
``signoff run signoff/bsu_eco.toml --only electrical,clocks,slack -j 4
--out build/signoff_recheck`` on the same layout gave ``OPEN electrical``
(the four slew items under the row), ``PASS slack``, ``PASS clocks``. The
other steps passed: eco-check (7 macros, met4 supplies, 32 new flops,
chains of 770 to 769 and 155, 5,542 scan flops), its failing copy, the
scan shift of the changed netlist (SCAN SHIFT PASS) and the hand-off
views (ss +0.424 / +0.464 ns, tt +2.249 / +0.160 ns, ff +2.951 / +0.070
ns, the flow's extraction). The make loop printed ``signoff: 4 passed, 1
failed`` (eco-signoff, on the stale row).

=================================  ===================  ===================
Figure                             F27e ``bsu_eco``     F26 ``bsu_eco``
=================================  ===================  ===================
Setup, func, ss / tt / ff          +0.424 / +2.207 /    +0.453 / +2.226 /
                                   +2.922 ns            +2.937 ns
Hold, func, ss / tt / ff           +0.464 / +0.160 /    +0.468 / +0.161 /
                                   +0.070 ns            +0.071 ns
Setup, shift, ss                   +2.348 ns            +2.359 ns
Hold, shift, ss / tt / ff          +0.311 / +0.117 /    +0.313 / +0.117 /
                                   +0.055 ns            +0.055 ns
Clock-pin slew at tt               115.99 ps, none      146.4 ps, none over
                                   over
Slew pins over, ss / tt / ff       69 / 5 / 0           137 / 4 / 0
Capacitance pins over              0                    1 (27.89 fF)
Cells added, resized, moved        388, 0, 0            385, 0, 0
Power (workload, tt)               84.28 mW             84.26 mW
=================================  ===================  ===================

6 Not met
=========

* Changed revision: not signed off. The electrical class misses slew on
  69 pins at ss and 5 at tt, on the patch's longest new nets, with 12
  changes left; its row in ``signoff/pending`` lists it. No isolating
  buffer for new loads on a base net was tried.
* The changed revision with the leaf choice of 762ad3f was not routed on
  F27's base, so the 152.79 ps of the failing clean build was not
  repeated here; the leaf choice that gave its 8 pins was (T27).
* No single uninterrupted ``make signoff`` of 499199d has run (section 1).
* Base revision: the figures worse than release 1.0's are those of
  section 4, each within its limit.
