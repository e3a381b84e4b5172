.. ==========================================================================
.. F23_signoff.rst
.. Enable cone of late inputs, and both revisions on the current RTL (X5,
.. F23, F24)
.. ==========================================================================

==============================================================================
F23 Enable cone of late inputs, and both revisions on the current RTL
==============================================================================

Run F22 signed off the base revision on the current RTL with setup at
+0.154 ns (ss), on the clock-gating checks from ``pk_valid`` to
``u_ingest``'s gate copies (run record F20, section 7), and the changed
revision was not laid out on it. The stage databases of F20 to F22 were no
longer on the machine, so this record starts from a clean clone. It gives
the change of the tree stage that takes the ``pk_valid`` path off the top,
the trial that tested it, and runs F23 and F24. Figures are sign-off's
unless a line names a stage's log or the flow's own timing.

1 Runs
======

=====  =========  ==========================================================
Run    Commit     What ran
=====  =========  ==========================================================
F23    7d3b148    ``make -k signoff`` from a clean clone at 8 threads; the
                  base revision's sign-off ran, and the run was stopped in
                  the changed revision's route (section 3)
X5     (tree)     trial: the tree stage of dcac29f on F23's placement,
                  scratch folder, 8 threads
F24    dcac29f    clean clone with F23's stage databases up to placement
                  (the same inputs by their content stamps), then ``make -k
                  signoff`` from the tree stage on at 8 threads (section 4)
=====  =========  ==========================================================

2 The enable cone of a late input
=================================

``u_ingest``'s clock gate is enabled by ``reset | pk_valid | head_valid |
s1_valid``. Synthesis maps it to ``_76636_`` (``nor3``, of ``pk_valid``,
``s1_valid`` and the skid count) and ``_76637_`` (``nand2``, with the
reset). On F23's placement both stand at x = 897 to 905 um, beside the
ingest registers that drive three of their four inputs (x = 1070 to
1080 um); ``pk_valid`` comes from its port buffer at x = 14 um through a
``buf_6`` at x = 221 um. The tree stage copies the gate at each group of its
registers, and 45 of the copies clock the skid registers at x = 110 to
165 um. Their enable ran from x = 905 um back to them through a chain of
repeaters, after ``pk_valid`` had crossed to x = 897 um: on F20's block
that chain took 1.73 ns at ss, and the gating checks of those copies were
the worst setup paths of F19 to F22. The input budget of ``pk_valid``
(8.7 ns of 13.333 ns) leaves its path 4.6 ns less than the registered
inputs of the same gates have.

The tree stage (``flow/cts.tcl``, dcac29f) now gives the copies of a clock
gate that clock port registers a copy of the enable's logic cells between
the gate and the nets that an input port drives through its buffers, at
those copies' centre; the other copies keep the original cells. On F23's
placement that copied ``_76636_`` and ``_76637_`` once, for the 45 port
copies, at (127.0, 824.3) um. No other gate's enable is reached by an input
port within four logic levels.

Trial X5 ran the tree stage of dcac29f on F23's placement. The worst path
from ``pk_valid`` at the end of the stage went from +0.075 ns (F23, to
``u_ingest.u_gate.u_cell_clone29`` through the original cells and six
repeaters) to +0.359 ns (X5, to ``u_cell_clone52``, one of the copies that
keep the original cells); the stage's worst slack, -0.054 ns on
``u_buffer_ctrl.engine_buffer[1]`` to ``u_halo_engine.u_match[1]``, and its
hold (+0.095 ns) were the same in both.

3 F23
=====

A clean clone of 7d3b148, ``make -k signoff`` at 8 threads. Its stages
repeated F20's (floorplan 46.21%, placement -0.560 ns, detailed routing 2
markers and 78 antenna nets, the ECO stage's two diode rounds and one
antenna buffer), and ``signoff-run`` gave **SIGNOFF PASS bsu: 29 passed**
with setup +0.154 ns at ss, hold +0.056 ns (shift, ff), clock-pin slew
112.3 ps, power 84.06 mW and die 5.0575e6 um2, the figures of F22. The run
was stopped in the changed revision's route once F24's base sign-off had
passed, since F24 replaces it; its own steps after the clock report did not
run.

4 F24
=====

A clean clone of dcac29f with F23's synthesis, floorplan, power grid and
placement (the change is in the tree stage), then ``make -k signoff`` at 8
threads. Tree stage: the enable cone copied as in X5; global route +0.102
ns (F23 +0.023 ns); detailed route 2 markers and 84 antenna nets (F23 78);
ECO stage 0 markers and 0 antenna nets after two diode rounds, +0.267 ns on
its extraction; the slew repair took 8 signal nets in its second pass and
left the block at +0.190 ns.

``signoff-run`` gave **SIGNOFF PASS bsu: 29 passed** (not applicable:
lock, frozen, levels, faults, record), with no ``bsu`` row in
``signoff/pending``. The ``make`` loop was then stopped by mistake while
``clock-report`` ran (a stop aimed at F23's loop also matched F24's); the
clock report ran to its end (PASS). The remaining steps were run in the
same clone by ``make -k`` with the same step list, base and changed
revision in two ``make`` calls side by side. The first base call failed
on the synthesis input stamp, which both calls rewrote at once (``mv:
cannot stat build/bsu/synth.inputs.tmp``), so ``flow-timing``,
``check-floorplan``, ``check-density-routed`` and ``handoff`` did not run
in it; ``trace-compare`` ran and passed. Those four were run again alone
and passed. Steps of the base revision:

* SCAN SHIFT PASS (chains of the final netlist), XCHECK PASS, clock report
  PASS, flow timing PASS (func ss +0.190 / +0.455 ns, ff +2.938 / +0.067
  ns; shift ss +2.380 / +0.313 ns, ff +9.542 / +0.054 ns), floorplan all
  targets met, density 48.1% (engine) and 23.0% (ring node) against 60%,
  trace compare identical over 50,585 clk and 13,489 ring_clk cycles,
  hand-off views one corner a session (ss +0.190 / +0.455 ns, tt +2.277 /
  +0.153 ns, ff +2.966 / +0.067 ns, the flow's extraction).

The worst setup path at sign-off is now
``u_buffer_ctrl.engine_buffer[0]`` to ``u_halo_engine.u_match[1]``
(+0.190 ns), then the gating checks from ``g_bank[1].u_cand_list.live[0]``
to the list banks' gate copies (+0.357 ns); no path from ``pk_valid`` is
among the fifteen that the report lists.

==========================================  ===================  ===================  ==========
Figure                                      F24                  F23 (= F22)          Release 1.0
==========================================  ===================  ===================  ==========
Setup, func, ss                             +0.190 ns            +0.154 ns            +0.409 ns
Setup, func, tt / ff                        +2.235 / +2.936 ns   +2.045 / +2.799 ns   +2.261 / +2.947 ns
Hold, func, ss / tt / ff                    +0.455 / +0.153 /    +0.488 / +0.168 /    +0.391 / +0.120 /
                                            +0.067 ns            +0.077 ns            +0.049 ns
Setup, shift, ss                            +2.380 ns            +2.362 ns            +2.769 ns
Hold, shift, ss / tt / ff                   +0.313 / +0.118 /    +0.317 / +0.120 /    +0.311 / +0.119 /
                                            +0.055 ns            +0.056 ns            +0.049 ns
Clock-pin slew at tt                        112.4 ps             112.3 ps             122.2 ps
Port registers, func, ss / tt / ff          0.169 / 0.094 /      0.179 / 0.097 /      0.343 / 0.174 /
                                            0.060 ns             0.062 ns             0.108 ns
Port registers, shift, ss / tt / ff         0.468 / 0.281 /      0.461 / 0.276 /      0.343 / 0.183 /
                                            0.180 ns             0.177 ns             0.113 ns
Skew of clk at ss / tt / ff (clock report)  0.807 / 0.453 /      0.786 / 0.443 /      0.712 / 0.375 /
                                            0.292 ns             0.285 ns (F22)       0.232 ns
List bank to engine at ss / tt / ff         0.403 / 0.231 /      0.390 / 0.223 /      0.568 / 0.318 /
                                            0.149 ns             0.144 ns (F22)       0.203 ns
Macro clock pins at ss, range               -0.303 to +0.216 ns  -0.301 to +0.218 ns  -0.239 to +0.054 ns
Skew of ring_clk at ss                      0.090 ns             0.093 ns (F22)       0.081 ns
Slew, capacitance, fanout                   none over            none over            none over
Density, engine / ring node                 48.1% / 23.0%        47.7% / 23.0% (F22)  45.6% / 21.6%
Die                                         5.0575e6 um2         5.0575e6 um2         5.0575e6 um2
Utilization, start / routed                 46.21% / 52.34%      46.21% / 52.35%      46.06% / 52.27%
Power (workload, tt) / IR drop              84.03 mW / 0.21%     84.06 mW / 0.21%     84.94 mW / 0.21%
Coverage, lines / branches                  99.66% / 99.01%      99.66% / 99.01%      99.65% / 98.99%
Mutants, all / control                      29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
==========================================  ===================  ===================  ==========

F23's own steps after the clock report did not run, so its clock-report,
density and skew figures are F22's (same stage databases by their
content, same sign-off figures).

Against release 1.0, F24 is still worse in setup at every corner of func
and at ss in shift, hold in shift at tt (+0.118 ns against +0.119 ns), the port registers in
shift mode, the skew of both clocks, the macro clock pins' range and the
density near the engine; each stays within its limit. The skew of ``clk``
misses the specification's own 0.6 ns (section 12.6) as before, which
sign-off does not judge.

5 F24, the changed revision
===========================

The changed revision's steps of F24 (``make -k eco-signoff eco-check
eco-check-fails eco-scan-shift eco-handoff`` in F24's clone, section 4) ran
on F24's final base database at 8 threads. The ECO stage placed the patch
(227 cells, 3 removed, 2,521 nets routed again; -0.600 ns on the patch's
routes, +0.471 ns after sizing on them), and its route ended at 0 markers
and 3 antenna nets after two antenna rounds. The repair on the extracted
block (``eco/eco_fix.tcl``) read -3.008 ns; its first pass sized 184 new
cells, put 47 buffers on base nets and repaired 37 new nets, moving the
antenna diodes of moved loads with them (-0.649 ns); its second pass read
-0.934 ns on the new extraction and ended at -0.109 ns with 33 nets over
the limits and 386 of the 400 changes spent. Both passes' routes ended at 0
markers and 0 antenna nets.

``eco-signoff``, run with release 1.0's pending rows, gave **SIGNOFF FAIL
bsu_eco (not signed off): 27 passed; failed: slack, clocks, electrical**
(not applicable: lock, levels, faults, record):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.10333 ns (at least 0), u_buffer_ctrl.engine_buffer[1]$_SDFFE_PP0P_/Q to u_halo_engine.u_match[1]$_DFF_P_/D; 1 of 12702 endpoints miss, by 0.1033 ns in all
   fail slew/func/tt_025C_1v80: 170.23 ps (at most 150), u_buffer_ctrl.record_width_window[0][0]$_DFFE_PP_/CLK; 16 of 5542 pins over
   fail slew/func/ss_100C_1v60: 96 pins over; worst eco_50/B1 0.9897 ns (at most 0.5), eco_36/A_N 0.9897 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 8 pins over; worst eco_50/B1 0.5966 ns (at most 0.5), eco_36/A_N 0.5965 ns (at most 0.5)
   fail pending/capacitance/*: nothing fails under the pending row bsu_eco:electrical:capacitance/*: remove the row

Every other check passed: equivalence (6 of 6; rtl 7 of 7, with 15 of
17,208 compare points on 20,000 random cycles, not a proof), the frozen
design (8 of 8), crossings, routing, antenna, DRC, LVS, grid, IR drop
(0.21%), gatesim (24 of 24), bench (16 of 16), coverage (99.66% lines, 586
of 588; 99.02% branches, 303 of 306), mutants (29 of 30, 19 of 20) and the
goals (386 of 400 changes). ``eco-check`` passed (7 macros and 48,462
supply shapes unchanged, 32 new flops, chains of 770, 770, 770, 770, 769,
769, 769 and 155, 5,542 scan flops) and rejected its damaged copy;
``eco-scan-shift`` gave SCAN SHIFT PASS; the hand-off views were written one
corner a session (ss -0.103 / +0.453 ns, tt +2.282 / +0.151 ns, ff +2.968
/ +0.064 ns, the flow's extraction).

Causes, read on F24's databases:

* Setup: the patch took four new gates (``eco_22``, ``eco_28``,
  ``eco_33``, ``eco_39``, the width-window select of stage U) and a diode
  from the root of the engine-buffer select tree, the ``inv_8``
  ``_38393_``, which drives 3 loads in the base revision and 8 here. That
  stage went from 0.157 to 0.280 ns at ss and the next one 0.08 ns slower.
  The path then takes the base revision's repeaters from the mux
  ``_38482_`` near ``u_tile2_slot1`` to the engine (4.4 ns at ss, 2.5 mm),
  which make it the base revision's worst path as well (+0.190 ns). The ECO
  stage gives a new input the nearest buffered copy of its base net without
  reading that net's slack, and the repair buffers base nets for the
  electrical limits only.
* Clock pins: ``u_buffer_ctrl.record_width_window[0][0]`` hangs on
  ``clk_leaf_132``, a ``clkbuf_4`` with 8 clock pins, six of them new
  width-window flops 100 to 150 um from it, and an antenna diode. The ECO
  stage sizes a leaf up to ``clkbuf_8`` only past eight pins, so it stayed.
  The other 15 pins over the limit were not read.
* Slew: the patch's longest new nets (``eco_50``, ``eco_36``: 0.99 ns at
  ss) stay over the limit with 33 nets left after the second pass.

The pending rows of ``bsu_eco`` now state these misses (53990c6), and the
capacitance row is gone. ``signoff run signoff/bsu_eco.toml --only
electrical,slack,clocks`` with them on F24's changed layout (own ``--out``)
gave OPEN on the three checks. The full sign-off of the changed revision was
not run again with the new rows.

==========================================  ===================  ===================
Figure, ``bsu_eco``                         F24                  Release 1.0 (F15)
==========================================  ===================  ===================
Setup, func, ss / tt / ff                   -0.103 / +2.240 /    +0.201 / +2.268 /
                                            +2.939 ns            +2.950 ns
Hold, func, ss / tt / ff                    +0.453 / +0.151 /    +0.357 / +0.098 /
                                            +0.064 ns            +0.038 ns
Setup, shift, ss                            +2.356 ns            +2.612 ns
Hold, shift, ss / tt / ff                   +0.312 / +0.117 /    +0.310 / +0.098 /
                                            +0.055 ns            +0.038 ns
Clock-pin slew at tt                        170.2 ps, 16 over    140.9 ps, none over
Port registers, func, ss / tt / ff          0.173 / 0.097 /      0.350 / 0.177 /
                                            0.062 ns             0.109 ns
Port registers, shift, ss / tt / ff         0.453 / 0.272 /      0.353 / 0.193 /
                                            0.176 ns             0.118 ns
Slew pins over, ss / tt / ff                96 / 8 / 0           147 / 24 / 10
Capacitance pins over                       0                    1 (ss)
Changes of the 400                          386                  397
Utilization after routing                   52.46%               52.39%
Power / IR drop                             84.28 mW / 0.21%     85.17 mW / 0.21%
==========================================  ===================  ===================

6 Not met, and next steps
=========================

* Base revision: setup at ss is +0.190 ns against release 1.0's +0.409 ns,
  on the engine-buffer select path of section 5, whose net from the mux
  ``_38482_`` to the engine is cut by weak repeaters (``dlymetal6s2s_1``,
  ``clkbuf_1``, eight ``clkbuf_2`` and ``buf_4`` to ``buf_8``: 4.4 ns for
  2.5 mm at ss). The ECO stage sizes cells only. Next: rebuffer that net in
  the ECO stage (remove the chain, strong repeaters at the spacing of the
  other long nets), read at the tree stage. The other figures that are
  worse than release 1.0's (section 4's table) are within their limits.
* Changed revision: setup, clock pins and slew, as section 5. Next: an
  isolating buffer for new loads on a base net with little slack (or the
  tap chosen by slack as well as distance), and a leaf that the patch
  loads with far flops sized up whatever its pin count.
* The changed revision's full sign-off was not run again with the new
  rows (only the three checks above). Release 1.0's figures of
  ``bsu_eco`` stay those of its own layout (F15, F17).
