.. ==========================================================================
.. F11_signoff.rst
.. Clean run F11 with the scan chains in band order and the ring-region tree
.. ==========================================================================

==========================================================================
F11 Clean run with the scan chains in band order and the ring-region tree
==========================================================================

1 Scan chain order: the cause of most slew misses
=================================================

F9's slew misses at ss were read again from the flow's own extraction, on
the ECO stage's database before its antenna round and after it, with
``report_check_types -max_slew -violators`` at the slow corner. The counts
match sign-off's (1,159 pins on F9's final layout).

==========================  =================  ===================
Pins over 0.5 ns at ss      Before the round   After it (F9 final)
==========================  =================  ===================
Antenna diode pins          953                835
Scan data inputs (SCD)      102                89
SRAM and tile pins          7                  11
Other                       230                224
Total                       1,292              1,159
==========================  =================  ===================

The 1,159 pins lie on 264 nets. 70 of them are repair buffers (``wire*``,
``load_slew*``, ``rebuffer*``, mostly ``clkbuf_16``) that drive one scan
data input about 380 um away with up to 22 diodes, and about 130 are
register outputs that drive their functional loads and the next register's
SCD 300 to 360 um away. The ECO stage's ``repair_design`` found 822 nets but
could not mend these: it sizes and buffers on Steiner estimates, and the
drivers were already the largest buffers.

The nets are long because of the stitch, not the layout. Traced through
buffers on F9's placement, the 5,500 hops between consecutive registers of
the eight chains came to 1.42 m of wire (the block has about 6.2 m in
all), with a median hop of 218 um and 3,657 hops over 100 um. The stitch
(``flow/scan_stitch.tcl``) meant to snake each strip band by band, but it
sorted by band first and then by the position along the band, so the
second sort decided the order: each chain ran by x alone, and every hop
went between far bands, up and down the whole strip. Sorted along the band
first and stably by band after it (1a70c6b), F9's placement gives 0.134 m
(median 19.6 um, 62 hops over 100 um, longest 731 um), and F10's placement
0.134 m (median 19.8 um, 67 over 100 um, longest 565 um). The stitch now
prints these figures in the placement log.

The fault also explains the earlier reading of these misses as scan and
reset trees detoured round the central channel (F8, section 9): about
1.3 m of scan wire crossed that channel, with the antenna diodes that its
length called for, so it took tracks from every other net there.

2 Clock-pin slew in the ring region (trial T23)
===============================================

The two clock pins over 150 ps at tt on F8b and F9 are registers of
``u_tile2_slot1``'s port-1 read data, which belong to the ring group and
stand inside the exclusive ring region. Their leaf buffer ``clk_leaf_205``
was created at the centre of its registers, inside the region, and the
legalizer moved it out to the region's west edge, 345 um away, since clock
buffers join no group. Trials on F9's placement, tree step only, at 4
threads, with the worst register clock pin at ss on placement estimates:

=================================================  ==========  =======  =======
Tree step                                          Worst pin   Setup    Hold
                                                   (ns, ss)    (ns)     (ns)
=================================================  ==========  =======  =======
F9 as run                                          0.266       -0.003   +0.095
T23a: lone far load, buffer moved halfway to it    0.263       -0.003   +0.095
T23c: clock buffers over the limit sized up        0.261       -0.003   +0.095
T23d: drivers join the ring group after the tree   0.199       -0.003   +0.095
T23e: drivers join the ring group when made        0.157       +0.044   +0.098
=================================================  ==========  =======  =======

In T23a the legalizer put the moved buffer back on the region's edge. In
T23e the leaf buffer stands beside its registers (x 2,542.88 um against
2,197.42 um in F9), and nothing is split or sized up. The change (ed2d854)
joins every clock driver whose clock pins all belong to the ring group to
that group, at creation and after the builder, and keeps the sizing of
T23c for a buffer still over the limit once legalized.

3 Runs stopped for these changes
================================

* F10, ``make signoff`` from a clean clone of 9651226, was stopped in
  placement when the stitch fault was found, and started again from
  1a70c6b. That second F10 reached global routing (placement setup
  +0.111 ns, tree +0.045 ns and hold +0.096 ns) and was stopped there for
  the tree change.
* E8, the changed revision's detailed route on F9's block (the stage of
  a53e6ff, 4,583 nets planned again), was stopped after its first pass
  (83,578 markers, 7 threads), since the base layout changes with the
  stitch.
* The early run of the changed revision (``make eco-early``) was tried
  again with sign-off 1.6d: the two scan false paths of the func mode still
  match no path on the unstitched netlist, so its ``tool:`` row stays.

4 Run F11
=========

F11 is ``make signoff`` in a clean clone of ed2d854 at 8 threads. Its
synthesis, floorplan, power grid and placement were taken from F10's clone
(1a70c6b), whose inputs to those stages are the same files by content; the
stamps of the flow therefore left them as they were, and F11 built the
tree and every later stage itself. Its ``make signoff`` was stopped when it
reached the changed revision's steps, which ran in clone E9 of the same
commit on F11's final database (section 5).

=====================================  ===============  ===============  ============
Stage                                  F9               F11              F11 time
=====================================  ===============  ===============  ============
Placement, setup / hold (ns)           n/a              +0.111 / +0.065  13 min (F10)
Tree, setup / hold (ns)                -0.003 / +0.095  +0.025 / +0.098  4 min
Global route wire                      7.13 m           4.66 m
Global route diodes                    11,311           1,654
Global route, setup / hold (ns)        (T21 -0.311)     +0.388 / +0.087  12 min
Detailed route, markers by pass        118,493 ... 885  50,979 ... 0     27 min
                                                        (10 passes)
Antenna nets after detailed route      386              104
Routed, extracted, setup / hold (ns)   -2.030 / +0.091  +0.487 / +0.073
ECO stage cells changed                817              51               20 min
ECO antenna rounds                     1 (4 markers)    2 and 4 buffers
Routed wire, final                     about 6.2 m      3.73 m
=====================================  ===============  ===============  ============

The base revision took about 2 h from synthesis to the end of its own
steps (placement from F10 13 min, tree to final GDS 65 min, sign-off 29
min, own steps 11 min), against about 5 h 20 min for F9.

Sign-off gave SIGNOFF FAIL with 22 checks passed, and every failure but one
was a pending row with nothing left under it: setup, clock-pin slew,
capacitance, antennas, routing, LVS and DRC now pass.

==============================  ======================  ======================
Figure                          F9                      F11
==============================  ======================  ======================
Setup func ss / tt / ff (ns)    -0.520 / +1.980 /       +0.490 / +2.278 /
                                +2.768                  +2.953
Hold func ss / tt / ff (ns)     +0.454 / +0.188 /       +0.431 / +0.176 /
                                +0.095                  +0.084
Setup shift ss (ns)             +1.769                  +2.768
Hold shift ss / tt / ff (ns)    +0.394 / +0.162 /       +0.311 / +0.119 /
                                +0.080                  +0.056
Clock-pin slew, tt              175.3 ps                122.2 ps
Slew pins over, ss / tt         1,159 / 620             94 / 2
Capacitance pins over, ss       2                       0
Antenna nets                    45                      0
Router markers, DRC, LVS        2, 1, 1 short           0, 0, clean
Port registers (sign-off)       not taken here          0.321 ns
Utilization, no fill            54.43%                  52.26%
Power, IR drop                  87.6 mW, 0.21%          84.9 mW, 0.21%
==============================  ======================  ======================

The clock report reads insertion of ``clk`` 2.955 to 3.619 ns at ss with
0.665 ns of skew (F9 3.246 to 4.199 ns, 0.953 ns), list bank to engine
0.497 / 0.272 / 0.168 ns at ss / tt / ff (F9 0.449 / 0.238 / 0.151 ns), and
the macro clock pins -0.217 to +0.169 ns from the registers' mean. Scan
shift of the final netlist, the four-state check, the flow's timing, the
floorplan and density checks (engine 45.6%, ring node 21.6%), the trace
compare and the hand-off views all passed.

The 94 slew pins lie on 11 nets, 83 of them antenna diode pins: SRAM
address and data nets of 700 to 800 um driven by placement or repair
buffers with up to 33 diodes, two weak drivers (``o21ai_2`` on a ``din0``
pin, ``o21ai_4``), and the clock net ``clknet_3_1_0_clk``, whose
``clkbuf_16`` drives five buffers within 180 um and two 500 and 900 um away
by the south macro row (0.57 ns at ss on their inputs). The ECO stage's
repair found 67 nets and mended most; its antenna rounds then rerouted
others over the limit.

5 The changed revision on F11's block (run E9)
==============================================

E9 ran the changed revision's steps of ed2d854 (``make eco-route``,
``eco-signoff``, ``eco-check``, ``eco-check-fails``, ``eco-scan-shift``)
in a clone of its own, with ``ECO_START`` naming F11's final database, at 6
threads. The stage added 356 cells and planned 3,206 nets again (538 of the
patch, 2,668 existing ones through 307 gcells); its own estimate read
+0.191 ns of setup and -0.026 ns of hold. The detailed route went from
14,503 markers to 0 in about 10 passes (E5 on F8's block: 79,453 and still
22,702 after 5), the two antenna rounds left 4 antenna nets, and the
finishing stage read -3.422 ns of setup.

Sign-off of ``bsu_eco`` gave SIGNOFF FAIL with 26 checks passed. Routing,
DRC, LVS, equivalence, ``frozen`` (36 clock-tree changes allowed for the
new flops), the gate-level runs, IR drop and the goal on changed cells
pass; ``eco-check`` (7 macros, 48,462 met4 supply shapes, 36 new flops on
existing leaves, chains of 770 and 154), its failing copy and the scan
shift of the changed netlist pass. These fail:

* setup func ss -3.422 ns on 10 endpoints (TNS -11.98 ns), from
  ``u_buffer_ctrl.record_width_window[2][3]`` to ``u_halo_engine.u_floor[0]``;
* slew: 1,341 pins at ss (worst ``u_tile0_slot0.u_macro/din0[0]`` 7.6 ns)
  and capacitance 67 pins (the SRAM ``dout1[0]`` pins drive 269 fF of the
  patch's new loads against 27.56 fF), since the stage repairs only sizes
  and a few buffers on the patch's own nets to stay within 400 cells;
* clock-pin slew 453.9 ps at tt on 57 pins: the new flops on existing leaf
  nets overload those leaves;
* 4 antenna nets, the ``dout1[0]`` nets on met4 at new gates.

Hold passes: +0.229 / +0.032 / +0.005 ns at ss / tt / ff in both modes.

6 Slew repair after the antenna rounds (trial T26)
==================================================

``flow/eco_slew.tcl`` (67c2253, 7d983b9) reads the ECO stage's block with
its extracted parasitics, takes the nets with a pin over 90% of the limit,
holds every other net, repairs those with repeaters every 300 um and a
margin, moves the far loads of a clock net over the limit to a copy of its
buffer, routes the changes, runs an antenna round where needed, and writes
the block back only with no marker and no more antenna nets. Trials on a
copy of F11's ECO block, each followed by extraction with sign-off's rules
and the count of pins over 0.5 ns at ss:

========================================  =======  ===========  ===========
Trial                                     Cells    Pins over    Router,
                                                   at ss        antennas
========================================  =======  ===========  ===========
F11 as run                                n/a      94           0, 0
T24: ECO stage's repair with 400 um       1,229    stopped      n/a
wires, all nets
T25: ECO stage's repair at 30% margin,    3,830    stopped      n/a
600 um wires, all nets
T26: selected signal nets, 10% margin     27       13           0, 0
T26c: and the clock-net copies            29       7            0, 0
T26d: selected nets at 30% margin         43       8            0, 0
T26d, second pass on its extraction       9        0            0, 0
========================================  =======  ===========  ===========

T24 and T25 changed over a thousand cells and were stopped; the repair
stays with the nets that miss. In T26c the flow's timing read func setup
+0.409 ns at ss and hold +0.049 ns at ff. What T26d leaves is on the
outputs of its own repeaters, sized without parasitics, so the stage runs
a second time on the re-extracted block (7d983b9); on T26d's block that
pass took 6 nets with 9 cells, and no pin was left over the limit.

7 Run F12
=========

F12 is ``make signoff`` from a clean clone of 67c2253 at 8 threads, with
7d983b9 (the slew repair's margin and second pass) pulled into the clone
during detailed routing. Since make had read the Makefile of 67c2253, the
run was stopped once detailed routing had ended and started again in the
same clone; every stage up to detailed routing stood unchanged by content,
and the run went on from the ECO stage's extraction with the Makefile and
scripts of 7d983b9. Its stages up to the ECO stage gave F11's figures
exactly (global route +0.388 ns, ECO stage 51 cells, two antenna rounds and
4 buffers, 0 markers and 0 antenna nets). The slew repair then ran as in
trial T26d: 25 signal nets and 2 clock nets with 43 cells in its first
pass, 6 nets with 9 cells in its second, no router marker and no antenna
net after either.

Sign-off (``signoff run signoff/bsu.toml --record`` in ``make signoff``)
failed only on the pending rows that nothing failed under any more: slew,
capacitance, setup, clock-pin slew, antennas, routing, DRC and LVS all
pass. F12's own steps all passed; its ``make signoff`` was stopped when it
reached the changed revision's steps, which ran in clone E10 (section 8).
With the base revision's rows removed from the pending list (1423dc4),
sign-off ran again on F12's layout in the same clone (F12b, with
``--record``) and gave SIGNOFF PASS for ``bsu`` with 29 checks passed (not
applicable: lock, frozen, levels, faults, record). The port registers of
``clk`` stand 0.343 / 0.174 / 0.108 ns from the mean at ss / tt / ff in
func and 0.343 / 0.183 / 0.113 ns in shift, none over.

==============================  =================  =================
Figure                          F11                F12
==============================  =================  =================
Setup func ss / tt / ff (ns)    +0.490 / +2.278 /  +0.409 / +2.261 /
                                +2.953             +2.947
Hold func ss / tt / ff (ns)     +0.431 / +0.176 /  +0.391 / +0.120 /
                                +0.084             +0.049
Setup shift ss (ns)             +2.768             +2.769
Hold shift ss / tt / ff (ns)    +0.311 / +0.119 /  +0.311 / +0.119 /
                                +0.056             +0.049
Slew pins over at ss / tt       94 / 2             0 / 0
Clock-pin slew, tt              122.2 ps           122.2 ps
Skew of clk at ss               0.665 ns           0.712 ns
List bank to engine, ss         0.497 ns           0.568 ns
Macro clock pins at ss          -0.217 to +0.169   -0.239 to +0.054
Utilization, no fill            52.26%             52.27%
Power, IR drop                  84.9 mW, 0.21%     84.9 mW, 0.21%
==============================  =================  =================

The flow's timing equals sign-off's in every mode and corner. The hand-off
views' sessions read setup +0.409 / +2.298 / +2.973 ns and hold +0.391 /
+0.120 / +0.049 ns at ss / tt / ff. The clock-net copies of the slew repair
moved two far branches of the tree by a buffer's placement, and the skew
figures that the specification sets for the tree (section 12.6), which
sign-off does not judge, moved further from their targets: 0.712 ns against
0.6 ns for ``clk``, and 0.568 ns against 0.3 ns from list bank to engine.
Hold at ff fell from +0.084 to +0.049 ns.

8 The changed revision on F12's block (run E10)
===============================================

E10 ran the changed revision's steps of 7d983b9 in a clone of its own with
``ECO_START`` naming F12's final database, at 6 threads, with the pending
list of 1423dc4 copied in: ``make eco-route``, ``eco-signoff``,
``eco-check``, ``eco-check-fails``, ``eco-scan-shift`` and
``eco-handoff``. The stage added 356 cells and planned 3,209 nets again
(new cells within 13.8 um of their start); its estimates read setup
+0.061 ns and hold -0.026 ns. The detailed route converged to 0 markers,
the antenna rounds left 5 antenna nets, and the finishing stage read setup
-3.170 ns. The stage took 3 minutes, the route and its rounds 27, the
finishing stage and GDS 2.

Sign-off of ``bsu_eco`` gave SIGNOFF FAIL with 26 checks passed: setup
func ss -3.170 ns (10 endpoints, TNS -10.82 ns, the width-window path), a
hold miss of 0.456 ps at ff in both modes on one scan input
(``u_regs.amp_table[29][9]`` to ``u_buffer_ctrl.state[2][0]``), 1,249 slew
and 65 capacitance pins at ss, 57 clock pins at 463.9 ps at tt, and 5
antenna nets (the ``dout1[0]`` nets and one existing net planned again,
``_24763_`` on met3). Routing, DRC, LVS, equivalence, ``frozen``, the
gate-level runs and the 400-cell goal pass. ``eco-check``, its failing copy
and the scan shift of the changed netlist pass, and the hand-off views were
written (setup -3.170 / +2.294 / +2.971 ns and hold +0.214 / +0.022 /
-0.000 ns in their sessions at ss / tt / ff). The hold miss had no pending
row in that run; the pending list now carries it. With the pending list
of 26c0fd1 copied into E10's clone, sign-off on the same layout (E10b)
gave SIGNOFF OPEN for ``bsu_eco`` with 27 checks passed, open antenna,
slack, clocks and electrical, and nothing failed.
