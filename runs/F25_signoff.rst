.. ==========================================================================
.. F25_signoff.rst
.. Repeater chains thinned in the ECO stage, clock leaves of far new flops
.. (X6, Y1, F25)
.. ==========================================================================

==============================================================================
F25 Repeater chains thinned in the ECO stage, clock leaves of far new flops
==============================================================================

Run F24 signed off the base revision with setup at +0.190 ns (ss), on the
engine-buffer select path through a chain of weak repeaters, and left the
changed revision failing on setup, clock-pin slew and slew (run record
F23, sections 4 to 6). This record gives the two changes of 9a63604, the
trials that tested them and run F25. Figures are sign-off's unless a line
names a stage's log or the flow's own timing.

1 Runs
======

=====  =========  ==========================================================
Run    Commit     What ran
=====  =========  ==========================================================
X6     9a63604    trial, then the base revision of F25: a scratch folder
                  with the files of 9a63604 (compared with ``diff -r``
                  before the commit) and F24's stage databases up to the
                  detailed route (the same inputs by their content stamps),
                  ``make finish`` at 8 threads: ECO stage, slew repair,
                  finish
Y1     9a63604    trial: the changed revision's ECO stage
                  (``eco/eco_stage.tcl``) on F24's final base database, 4
                  threads, stage only
F25    9a63604    X6's folder: ``make signoff-run`` and then the base
                  revision's own steps of ``make signoff`` one by one, at
                  8 threads (section 3); the changed revision's steps in a
                  copy of that folder with F24's synthesis of the changed
                  revision (same inputs), ``make eco-route`` at 4 threads
                  (section 4)
=====  =========  ==========================================================

F25 is not one ``make signoff`` from a clean clone: its base revision is
an ECO on F24's routed database (the RTL and every stage before the ECO
stage are unchanged), and the steps ran as listed above.

2 Repeater chains on setup paths
================================

On F24's routed block the worst path, ``u_buffer_ctrl.engine_buffer[0]``
to ``u_halo_engine.u_match[1]``, left the mux ``_38482_`` (``a221oi_4``,
at (2276, 166) um, beside ``u_tile2_slot1``) for the engine (the
``nor2_2`` ``_75010_`` at (1199, 1077) um) through 17 repeaters with one
load each, 2.1 mm along the chain. The first seven, within 350 um of the
mux, were ``dlymetal6s2s_1``, ``clkbuf_1``, three ``clkbuf_2``, ``buf_4``
and one more ``clkbuf_2``: 2.1 ns of the chain's 4.4 ns at ss. The
``dlymetal6s2s_1`` (``wire32769``, 6 um from the mux, 0.41 ns) was put
there by the ECO stage's own electrical repair, which kept the weakest
buffers out but not the delay cells; the rest came from the placement and
tree stages. The ECO stage's setup repair sizes cells only, so the chain
stayed as it was.

``flow/repeater_chains.tcl`` (9a63604) takes every setup path within the
ECO stage's margin (0.45 ns) and, in each run of three or more repeaters
whose loads are the next repeater only, keeps the first repeater, the last
one (which drives the chain's loads) and those that lie about 350 um apart
along the chain, sized to ``buf_6``, ``buf_8`` or ``buf_12`` for hops up to
120 um, 300 um and beyond; the others are removed. The kept repeaters keep
their places, so no cell moves into a macro. The cells are changed in the
database: ``remove_buffers`` stopped the stage on GRT-0703 with the
incremental global route open (first try of X6). ``flow/eco.tcl`` keeps
the delay cells out of the electrical and setup repairs and lets them back
for the hold repair. The nets that the thinning joins keep the extracted
parasitics of one of their pieces in the session, so the stage's sizing
reads them short; sign-off reads them whole.

X6 (F24's routed block): the rule thinned one chain, the select chain
after ``_38482_`` (14 repeaters over 1,263 um at that point, 5 kept:
``wire32769``, ``wire31131``, ``wire31129``, ``wire32172``,
``place22833``; 9 removed, 3 sized up). The ECO stage ended with 0 routing
markers and 0 antenna nets (two diode rounds, one antenna buffer), the
slew repair's first pass read +0.363 ns on the new extraction (F24 +0.190
ns at the same point) and took 18 signal nets and one clock net, its
second pass 9 nets, both with 0 markers and 0 antenna nets; finish read
+0.330 ns (the flow's own timing). On the ECO stage's extraction the
engine-buffer path now reads +2.346 ns at ss: the chain from ``_38482_`` to
``place22831`` takes 2.24 ns (F24 4.41 ns).

3 F25, the base revision
========================

``make signoff-run`` in X6's folder gave **SIGNOFF PASS bsu: 29 passed**
(not applicable: lock, frozen, levels, faults, record), with no ``bsu`` row
in ``signoff/pending``. Its worst setup path is now the gating check from
``g_bank[1].u_cand_list.live[0]`` to ``g_bank[0].u_cand_list.u_gate.u_cell_clone8``
(+0.365 ns at ss; F24's second path, +0.357 ns): the enable crosses
1.9 mm from bank 1's logic to bank 0's gate copies through eight
``buf_8`` to ``buf_16`` repeaters of two loads each, about 250 um apart, and
the gate copies take their clock 0.64 ns before the launching register.
That chain is already at the spacing that the rule above keeps.

The base revision's own steps of ``make signoff`` then ran one by one in
the same folder (``make`` for each, in the order of the step list):
SCAN SHIFT PASS (8 of 8 chains of the final netlist intact, none ending on
a synchronizer first stage), XCHECK PASS, clock report PASS, flow timing
PASS (func ss +0.365 / +0.450 ns, ff +2.902 / +0.065 ns; shift ss +2.410 /
+0.313 ns, ff +9.550 / +0.054 ns), floorplan all targets met, density
47.9% (engine) and 23.0% (ring node) against 60%, and the hand-off views
one corner a session (ss +0.365 / +0.450 ns, tt +2.230 / +0.151 ns, ff
+2.930 / +0.065 ns, the flow's extraction). ``trace-compare`` failed at
its first call because the folder held no git history (the step checks
out its reference commit); with the repository's history copied in (``git
status``: only ``runs/signoff.csv``, written by ``--record``, differs from
9a63604) it ran again and passed: traces identical over 50,585 clk and
13,489 ring_clk cycles.

==========================================  ===================  ===================  ==========
Figure                                      F25                  F24                  Release 1.0
==========================================  ===================  ===================  ==========
Setup, func, ss                             +0.365 ns            +0.190 ns            +0.409 ns
Setup, func, tt / ff                        +2.188 / +2.901 ns   +2.235 / +2.936 ns   +2.261 / +2.947 ns
Hold, func, ss / tt / ff                    +0.450 / +0.151 /    +0.455 / +0.153 /    +0.391 / +0.120 /
                                            +0.065 ns            +0.067 ns            +0.049 ns
Setup, shift, ss                            +2.410 ns            +2.380 ns            +2.769 ns
Hold, shift, ss / tt / ff                   +0.313 / +0.118 /    +0.313 / +0.118 /    +0.311 / +0.119 /
                                            +0.055 ns            +0.055 ns            +0.049 ns
Clock-pin slew at tt                        112.1 ps             112.4 ps             122.2 ps
Port registers, func, ss / tt / ff          0.169 / 0.094 /      0.169 / 0.094 /      0.343 / 0.174 /
                                            0.060 ns             0.060 ns             0.108 ns
Port registers, shift, ss / tt / ff         0.468 / 0.281 /      0.468 / 0.281 /      0.343 / 0.183 /
                                            0.180 ns             0.180 ns             0.113 ns
Skew of clk at ss / tt / ff (clock report)  0.810 / 0.454 /      0.807 / 0.453 /      0.712 / 0.375 /
                                            0.293 ns             0.292 ns             0.232 ns
List bank to engine at ss / tt / ff         0.408 / 0.234 /      0.403 / 0.231 /      0.568 / 0.318 /
                                            0.150 ns             0.149 ns             0.203 ns
Macro clock pins at ss, range               -0.301 to +0.216 ns  -0.303 to +0.216 ns  -0.239 to +0.054 ns
Skew of ring_clk at ss                      0.090 ns             0.090 ns             0.081 ns
Slew, capacitance, fanout                   none over            none over            none over
Density, engine / ring node                 47.9% / 23.0%        48.1% / 23.0%        45.6% / 21.6%
Die                                         5.0575e6 um2         5.0575e6 um2         5.0575e6 um2
Utilization, routed                         52.34%               52.34%               52.27%
Power (workload, tt) / IR drop              84.02 mW / 0.21%     84.03 mW / 0.21%     84.94 mW / 0.21%
Coverage, lines / branches                  99.66% / 99.01%      99.66% / 99.01%      99.65% / 98.99%
Mutants, all / control                      29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
==========================================  ===================  ===================  ==========

Against F24, setup at ss rose by 0.175 ns and in shift mode by 0.030 ns;
setup at tt and ff fell by 0.047 and 0.035 ns (the thinned chain is no
longer the worst path at any corner; the worst paths at tt and ff are
those of ``pk_valid`` and of the list banks' gate copies, on which the
ECO stage's sizing moved with the new chain). Against release 1.0, F25 is
still worse in setup at every corner of func and at ss in shift, in hold in
shift mode at tt (+0.118 ns against +0.119 ns), in the port registers in
shift mode, and in the figures of the tree listed above; each stays within
its limit.

4 F25, the changed revision
===========================

The changed revision's steps on F25's base ran in a copy of X6's folder
(``make eco-route`` at 4 threads, then the steps of ``make signoff`` for
the changed revision). At the time of this section's commit its ECO stage
had placed the patch (227 cells, 4 leaves resized, 3 removed, 2,566 nets
routed again; +0.389 ns after sizing on the patch's routes), its route had
ended at 0 markers and 2 antenna nets after two antenna rounds, and the
repair's first pass read -3.469 ns on the extracted block and ended at
+0.304 ns with 385 of the 400 changes (F24's first pass: -0.649 ns); the
rest had not run, and no sign-off figure of it is recorded here.

Y1 (F24's base, stage only): the ECO stage sized four clock leaves that
take new flops to ``clkbuf_8``: ``clk_leaf_132`` (8 clock pins, new flops
up to 159 um away, the leaf of F24's 170.2 ps), ``clk_leaf_133`` (7 pins,
62 um), ``clk_leaf_100`` and ``clk_leaf_34`` (2 pins, 61 and 66 um); on
F25's base the stage sized the same four.

5 Not met, and next steps
=========================

* Base revision: setup at ss is +0.365 ns against release 1.0's +0.409 ns,
  on the list banks' gate copies (section 3). Next: the gate copies' clock
  arrives 0.64 ns before their launching registers'; a copy of the enable
  logic at bank 0 (as the tree stage does for ``pk_valid``, run record
  F23, section 2) or a later tap for the copies is the cause to work on.
  Setup at tt and ff, shift setup, the tree's figures and the density near
  the engine stay worse than release 1.0's, within their limits.
* Changed revision: not signed off; F24's sign-off (slack, clocks,
  electrical) is its last, and the pending rows of ``bsu_eco`` are F24's.
