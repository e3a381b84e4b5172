.. ==========================================================================
.. F9_signoff.rst
.. Clean run F9 with the ECO stage's antenna rounds
.. ==========================================================================

=================================================
F9 Clean run with the ECO stage's antenna rounds
=================================================

1 What changed since F8
=======================

Run F9 is ``make signoff`` from a clean clone of daa7520 at 8 threads. Three
changes to the base revision's ECO stage were pulled into the clone while
detailed routing ran, before the ECO stage started. No earlier stage reads
``flow/eco.tcl``, and global and detailed routing ended exactly as in F8
(885 router markers and 386 antenna nets after detailed routing), so the
layout up to the ECO stage is F8's. The changed revision's stage of a53e6ff
was pulled in before the base revision's steps ended.

==========  =============================================================
Commit      Change to the ECO stage
==========  =============================================================
e4cb166     No ``buf_1``, ``buf_2``, ``clkbuf_1`` or ``clkbuf_2`` in its
            repair, whose new nets have no parasitics in the session
1851d51     A second antenna round when the first leaves no router marker
63fe227     A buffer beside each gate pin whose net still breaks the
            antenna rule after the rounds
==========  =============================================================

The run record of F8 (section 13) gives the causes: the weak buffers of
F8b's repair on its worst path, and trials T18 and T19 on F8b's block.

2 Clock-pin slew (trial T20)
============================

The two clock pins over 150 ps at tt in F8 and F8b are registers that
capture ``u_tile2_slot1``'s port-1 read data, beside the SRAM. On F8b's
final database the worst of them has 0.288 ns at ss, on
``clk_leaf_net_205``: a ``clkbuf_4`` 345 um away drives it with 60 fF of
wire and no other load. The tree step had split that leaf once (2 loads,
0.282 ns on placement estimates), and the half that stayed with the buffer
is this register.

Trial T20 ran the tree step on F9's placement with the split choosing its
halves by distance from the buffer instead of along the longer side of the
loads. Setup after the tree came out at +0.061 ns (F9 -0.003 ns) and hold
at +0.106 ns, but the two pins kept their slew on placement estimates
(0.264 and 0.263 ns at ss against 0.266 and 0.261 ns), since the buffer
itself stands far from both of its loads. The change was not taken. A
buffer moved to its loads, or a leaf copy placed at them, is the next step.

3 ECO stage
===========

The stage read -2.030 ns of setup (TNS -101.6 ns) on the routed block, as
in F8. Its electrical repair resized 626 cells and added 44 buffers, none
of them below ``buf_4`` or ``clkbuf_4`` now, and its setup repair reached
+0.049 ns on the stage's estimate. 817 cells changed (F8b 808) and 2,031
nets were routed again. The router took the block from 38,552 markers to 2
in 24 passes (87 minutes at 8 threads, beside other runs). That block was
extracted in sessions of its own and timed by ``scripts/flow_timing.tcl``:

=====  ======  ==========================  ==========================
Mode   Corner  F8b: setup / TNS / hold     F9: setup / TNS / hold
=====  ======  ==========================  ==========================
func   ss      -0.990 / -85.575 / +0.452   -0.518 / -87.594 / +0.454
func   ff      +2.766 / 0 / +0.090         +2.765 / 0 / +0.092
shift  ss      +1.819 / 0 / +0.395         +1.766 / 0 / +0.395
shift  ff      +9.474 / 0 / +0.080         +9.462 / 0 / +0.080
=====  ======  ==========================  ==========================

The worst slack moved by 0.47 ns, since F8b's worst path carried the weak
buffer. The total stayed, and the worst endpoints are now the clock gate
enables of ``g_bank[1].u_cand_list`` (-0.518 ns), behind the same priority
chain over the list's live bits.

The first antenna round found 375 antenna nets and inserted 774 diodes, and
its router started from 27,186 markers (F8b 12,495 at 4 threads).

4 Setup margin at global routing (trial T21)
============================================

Global routing ends 1.6 ns below its own repair: on F8's and F9's block the
repair reached -0.042 ns, and the antenna repair's jumpers and 11,311
diodes then took the stage to -1.658 ns (TNS -10.5 ns). Trial T21 ran the
stage on F9's tree with setup repaired to a margin of 0.5 ns ahead of the
antenna repair, at 6 threads.

==========================  ======================  ======================
Figure                      F9 (no margin)          T21 (0.5 ns margin)
==========================  ======================  ======================
Setup at the stage's end    -1.658 ns, TNS -10.5    -0.311 ns, TNS -0.48
Hold at the stage's end     +0.080 ns               +0.084 ns
Cells resized / buffers     249 / 52 (48 removed)   629 / 92
Diodes                      11,311                  11,287
Overflow                    0                       0
Stage time                  24 min at 8 threads     39 min at 6 threads
==========================  ======================  ======================

The stage now repairs to that margin (6f2ff27). No run has gone past
global routing with it yet.

5 Antenna rounds and sign-off
=============================

The first antenna round's router took the block from 27,186 markers to 4 in
24 passes (65 minutes), and 45 antenna nets were left. Since the router had
not reached 0, the second round and the buffers at the gate pins did not
run, as the stage then required. Of the 4 markers, three are met1 shorts of
signal nets with VDD and one a met2 spacing to VSS. After the finishing
stage, sign-off read one short (``_08305_`` with VDD at (1585.85, 873.12)
um) and one spacing marker, which also fail DRC (m2.2) and LVS. The later
steps now run on a routing with under 100 markers, and the buffers are kept
only when they add no marker (ac1ec74). Trial T22 ran those steps on F9's
ECO database at 4 threads; its round inserted 111 diodes for 45 nets, and its router was at 2 markers after 11 passes when the session's
runs were stopped, so its result is not known.

Sign-off on F9's final database gave SIGNOFF FAIL with 22 checks passed:
routing, DRC and LVS failed on the two markers above, and antenna, slack,
clocks and electrical are open. The table below gives the slack in ns.

=====  ==============  ===================  ===========
Mode   Corner          Setup                Hold
=====  ==============  ===================  ===========
func   ss_100C_1v60    -0.520 (357 of       +0.454
                       12,633, TNS -88.5)
func   tt_025C_1v80    +1.980               +0.188
func   ff_n40C_1v95    +2.768               +0.095
shift  ss_100C_1v60    +1.769               +0.394
shift  tt_025C_1v80    +7.241               +0.162
shift  ff_n40C_1v95    +9.463               +0.080
=====  ==============  ===================  ===========

The flow's own timing (``make flow-timing``) read -0.520 ns, TNS -88.485 ns
and the same hold figures, within 1 ps of sign-off. Slew misses at ss fell
to 1,159 pins (F8b 1,428) and capacitance misses to 2 (F8b 7), the two
clock pins at tt stayed at 175.3 ps, and IR drop is 0.21% per rail at
87.6 mW (an estimate). Utilization after routing is 54.43%.

6 Own steps
===========

Every own step of the base revision that ran passed: scan shift of the
final netlist (8 of 8 chains intact), the four-state check, the clock
report, the flow's timing, the floorplan check, the density check (53.4%
near the engine, 23.8% near the ring node), the port-trace comparison
(50,585 clk cycles, identical) and the hand-off views, one corner a
session. The clock report gives the figures below for ``clk`` in func.

======================  ================  ================  ================
Figure                  ss                tt                ff
======================  ================  ================  ================
Registers               3.246 to 4.199    1.823 to 2.351    1.202 to 1.544
Skew                    0.953             0.529             0.342
List bank 0             3.353 to 3.814    1.852 to 2.103    1.220 to 1.376
List bank 1             3.400 to 3.788    1.883 to 2.083    1.238 to 1.367
Halo engine             3.365 to 3.759    1.865 to 2.076    1.225 to 1.361
Macro pins from mean    -0.278 to +0.312  -0.127 to +0.224  -0.075 to +0.143
List bank to engine     0.449             0.238             0.151
======================  ================  ================  ================

7 Not done in this run
======================

The changed revision's steps of ``make signoff`` (its synthesis, patch,
stage, route, sign-off, own check and hand-off views) had just started when
the session's runs were stopped, so this run did not end and its whole time
is not known. Its stages took: synthesis to placement 14 minutes, tree
3 minutes, global routing 24 minutes, detailed routing 78 minutes, ECO
stage 2 h 31 min with one antenna round (beside other runs), finishing
stage and GDS about 10 minutes, sign-off about 25 minutes.
