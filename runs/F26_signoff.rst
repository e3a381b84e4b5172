.. ==========================================================================
.. F26_signoff.rst
.. Side-loaded repeater chains and short hops, frozen clock leaves (F25e, Z1, F26)
.. ==========================================================================

==============================================================================
F26 Side-loaded repeater chains and short hops, frozen clock leaves
==============================================================================

Run F25 signed off the base revision at +0.365 ns (ss), on the list banks'
gate-enable path, and left the changed revision's layout unfinished. This
record gives the changed revision's run on F25's base (F25e), the change of
8e84cb3 to the ECO stage of both revisions, trial Z1 and run F26. Figures
are sign-off's unless a line names a stage's log or the flow's own timing.

1 Runs
======

=====  =========  ==========================================================
Run    Commit     What ran
=====  =========  ==========================================================
F25e   9a63604    the changed revision on F25's base: ``make eco-route`` at
                  4 threads (its second repair pass run by hand with the
                  Makefile's command after a stop), ``make eco-signoff``
Z1     8e84cb3 *  trial: F24's stage databases up to the detailed route,
                  ``make eco`` and ``make signoff-run`` at 8 threads, with
                  the thinning read to the setup margin (0.45 ns)
F26    8e84cb3    base revision: as Z1 with the files of 8e84cb3 (paths
                  to 0.8 ns), ``make signoff-run`` and the base revision's
                  own steps one ``make`` call each, 8 threads (section 4);
                  changed revision: a copy of that folder with F25e's
                  synthesis of the changed revision (same inputs),
                  ``make eco-route`` at 4 threads and its steps (section 5)
=====  =========  ==========================================================

\* Z1 differs from 8e84cb3 in one argument of ``flow/eco.tcl`` (the
thinning's slack limit was the setup margin, 0.45 ns).

F26 is not one ``make signoff`` from a clean clone: its base revision is
an ECO on F24's routed database (the RTL and every stage before the ECO
stage are unchanged since F24), and its steps ran as listed above.

2 F25e: the frozen clock tree
=============================

The changed revision on F25's base ended its repair at +0.293 ns with 385
of the 400 changes and 32 nets over the limits, and ``make eco-signoff``
gave::

    FAIL  frozen       7 of 8 items passed
        fail clock_tree: 4 changes: clk_leaf_100 (was sky130_fd_sc_hd__clkbuf_4 ...
    OPEN  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 150.32 ps (at most 150), u_halo_engine.cand_width[5]$_DFFE_PP_/CLK; 6 of 5542 pins over
    OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 95 pins over; worst eco_118/B 0.9703 ns (at most 0.5)
    FAIL  slack        36 of 37 items passed
        fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...
    SIGNOFF FAIL bsu_eco (not signed off): 26 passed; failed: frozen, slack; open: clocks, electrical

The four leaves that the ECO stage of 9a63604 sized to ``clkbuf_8``
(``clk_leaf_100``, ``132``, ``133``, ``34``) are changes to the clock tree,
which the requirements freeze. The sizing is gone from
``eco/eco_stage.tcl`` (8e84cb3). Its cause was the leaf choice: the patch
gave each new flop a leaf of its own unit, and the six record copies of
``u_buffer_ctrl`` joined ``clk_leaf_net_132``, whose driver stood 100 to
150 um from them, while leaves of other units stood 13 and 22 um away. A
new flop on the ungated ``clk`` may now join any ``clkbuf_4`` leaf of
``clk`` (``eco/eco_patch.py``); gated flops still join copies of their own
gate. On F26's base the record copies join ``clk_leaf_net_128`` and
``clk_leaf_net_129``. Setup passed (+0.299 ns), so its pending row had
to go.

3 Repeater chains with side loads, and short hops
=================================================

On F25's block the worst path, ``g_bank[1].u_cand_list.live[0]`` to bank
0's gate copies (+0.365 ns), left the enable's gate ``_76304_`` at (1865,
1175) um through eight repeaters 130 to 435 um apart, each with a second
load (a branch of the enable tree), to the gate tree at (444, 941) um:
2.95 ns of the path. Each stage took 0.26 to 0.30 ns at ss whatever its
length (``wire31790``, a ``buf_16`` over 435 um, 0.292 ns), so the count
of stages set the delay. The thinning of 9a63604 took only repeaters of
one load and kept them 350 um apart. The engine's candidate registers
(``cand_pixel[2]``, +0.387 ns) had single repeaters between logic gates
12 to 60 um from both their driver and their load, put in by the
placement stage.

``flow/repeater_chains.tcl`` (8e84cb3) lets a chain member drive up to
three other pins, which join the net of the kept repeater before it, keeps
repeaters up to 600 um apart (a ``buf_16`` past 450 um), and removes the
repeater of a run of one or two whose driver and loads, six at most, lie
within 80 um. Z1 read the paths within the setup margin (0.45 ns): 78
paths, 5 chains thinned, 36 repeaters removed (11 short hops). The gate
copies went past +0.68 ns, but the engine's registers stayed at +0.386 ns,
since their paths had more than 0.45 ns in the ECO stage's own view (Z1
signed off at +0.386 ns). F26 reads the paths up to 0.8 ns:

::

    repeater chains: g_bank\[0\].u_cand_list.u_gate.enable, 9 repeaters over 1604 um, kept rebuffer31989 wire31787 load_slew31782 clone31997
    repeater chains: 376 paths under 0.8 ns, 12 chains thinned, 140 repeaters removed (100 of them short hops), 16 sized up
    eco_slew: extracted, setup wns 0.478 ns, tns 0.000 ns, hold wns 0.065 ns
    final: setup wns 0.430 ns, tns 0.000 ns, hold wns 0.065 ns

The ECO stage ended with 0 routing markers and 0 antenna nets (two diode
rounds, one antenna buffer); the slew repair took 103 and then 22 cells.

4 F26, the base revision
========================

``make signoff-run`` gave **SIGNOFF PASS bsu: 29 passed** (not applicable:
lock, frozen, levels, faults, record), with no ``bsu`` row in
``signoff/pending``. The worst setup path at every corner is now
``pk_valid`` to the ingest gate copies (+0.481 ns at ss, +2.227 ns at tt,
+2.937 ns at ff); the list banks' gate copies and the engine's registers
are past +0.58 ns at ss (flow timing). The own steps, one ``make`` call
each in the same folder, all passed: scan shift of the final netlist (8 of
8 chains, none ending on a synchronizer first stage), XCHECK, clock report,
flow timing, floorplan, density 47.9% and 23.0% against 60%, trace compare
(identical over 50,585 clk and 13,489 ring_clk cycles) and the hand-off
views one corner a session (ss +0.556 / +0.451 ns, tt +2.270 / +0.151 ns,
ff +2.967 / +0.065 ns, the flow's extraction).

==========================================  ===================  ===================  ==========
Figure                                      F26                  F25                  Release 1.0
==========================================  ===================  ===================  ==========
Setup, func, ss                             +0.481 ns            +0.365 ns            +0.409 ns
Setup, func, tt / ff                        +2.227 / +2.937 ns   +2.188 / +2.901 ns   +2.261 / +2.947 ns
Hold, func, ss / tt / ff                    +0.452 / +0.151 /    +0.450 / +0.151 /    +0.391 / +0.120 /
                                            +0.065 ns            +0.065 ns            +0.049 ns
Setup, shift, ss                            +2.386 ns            +2.410 ns            +2.769 ns
Hold, shift, ss / tt / ff                   +0.314 / +0.118 /    +0.313 / +0.118 /    +0.311 / +0.119 /
                                            +0.055 ns            +0.055 ns            +0.049 ns
Clock-pin slew at tt                        112.4 ps             112.1 ps             122.2 ps
Port registers, func, ss / tt / ff          0.171 / 0.094 /      0.169 / 0.094 /      0.343 / 0.174 /
                                            0.061 ns             0.060 ns             0.108 ns
Port registers, shift, ss / tt / ff         0.468 / 0.281 /      0.468 / 0.281 /      0.343 / 0.183 /
                                            0.180 ns             0.180 ns             0.113 ns
Skew of clk at ss / tt / ff (clock report)  0.808 / 0.454 /      0.810 / 0.454 /      0.712 / 0.375 /
                                            0.292 ns             0.293 ns             0.232 ns
List bank to engine at ss / tt / ff         0.404 / 0.232 /      0.408 / 0.234 /      0.568 / 0.318 /
                                            0.149 ns             0.150 ns             0.203 ns
Macro clock pins at ss, range               -0.301 to +0.216 ns  -0.301 to +0.216 ns  -0.239 to +0.054 ns
Skew of ring_clk at ss                      0.092 ns             0.090 ns             0.081 ns
Slew, capacitance, fanout                   none over            none over            none over
Density, engine / ring node                 47.9% / 23.0%        47.9% / 23.0%        45.6% / 21.6%
Utilization, routed                         52.33%               52.34%               52.27%
Power (workload, tt) / IR drop              84.01 mW / 0.21%     84.02 mW / 0.21%     84.94 mW / 0.21%
Coverage, lines / branches                  99.66% / 99.01%      99.66% / 99.01%      99.65% / 98.99%
Mutants, all / control                      29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
==========================================  ===================  ===================  ==========

Against release 1.0, F26 is better in setup at ss, in hold in func mode,
clock-pin slew, port registers in func mode and list bank to engine. It is
still worse, each within its limit, in setup at tt and ff (by 0.034 and
0.010 ns, on the ``pk_valid`` path), in shift setup (2.386 ns, on the
reset bypass's chain of ``clkbuf_2`` repeaters to the configuration
registers' gates, a shift-mode path that the ECO stage does not read), in
hold in shift mode at tt (by 1 ps), in the port registers in shift mode,
and in the tree's figures (clk and ring_clk skew, macro clock pin range),
which come from F24's tree stage and which no ECO stage changes. Density
near the engine is 47.9% (45.6%).

5 F26, the changed revision
===========================

The changed revision's ECO stage on F26's base placed the patch (221
cells, 3 dead cells removed, no clock leaf resized) and ended at +0.116 ns
after sizing on the patch's routes. Its route ended at 0 markers and 0
antenna nets after two antenna rounds. The repair's first pass read
-3.5 ns on the extracted block and ended at +0.266 ns with 385 of the 400
changes; its second pass sized 91 new cells, read +0.454 ns and left 35
nets over the limits with 15 changes left; finish read +0.400 ns (the
flow's own timing). ``make eco-signoff`` gave:

::

    FAIL  electrical   13 of 19 items passed
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_tile0_slot0.u_macro/dout1[0] 27.89 fF (at most 27.56)
        fail slew/func/ss_100C_1v60: 137 pins over; worst eco_79/B 0.8743 ns (at most 0.5) ... [open: ...]
        fail slew/func/tt_025C_1v80: 4 pins over; worst eco_79/B 0.5185 ns (at most 0.5) ... [open: ...]
    PASS  slack        36 of 36 items passed
    PASS  frozen       8 of 8 items passed
    FAIL  clocks       16 of 17 items passed
        fail pending/slew/*: nothing fails under the pending row bsu_eco:clocks:slew/*: remove the row

Setup, the frozen design and the clock-pin slew limit are met. The clocks
row and the slack row are gone from ``signoff/pending``, the slew row
gives F26's figures, and a new row lists the capacitance miss at
``u_tile0_slot0``'s ``dout1[0]`` (0.33 fF over, where F24 had none),
which no repair tried. The slew count at ss rose from F24's 96 to 137 and
fell at tt from 8 to 4.

The full run read the pending rows of F24 and gave **SIGNOFF FAIL
bsu_eco: 28 passed; failed: clocks, electrical** (clocks on its stale row,
electrical on the capacitance pin that no row named). With the rows of
this record, ``signoff run signoff/bsu_eco.toml --only
electrical,clocks,slack --out build/signoff_recheck`` on the same layout
gave ``OPEN electrical``, ``PASS slack``, ``PASS clocks``, so the run
stands at SIGNOFF OPEN with electrical the only open check. The changed
revision's own steps passed: eco-check (7 macros, met4 supplies, 32 new
flops, chains of 770 to 769 and 155, 5,542 scan flops), its failing copy,
the scan shift of the changed netlist (8 of 8 chains, none ending on a
synchronizer first stage) and the hand-off views.

=================================  ===================  ===================
Figure                             F26 ``bsu_eco``      F24 ``bsu_eco``
=================================  ===================  ===================
Setup, func, ss / tt / ff          +0.453 / +2.226 /    -0.103 ns at ss
                                   +2.937 ns
Hold, func, ss / tt / ff           +0.468 / +0.161 /    n/a
                                   +0.071 ns
Setup, shift, ss                   +2.359 ns            n/a
Hold, shift, ss / tt / ff          +0.313 / +0.117 /    n/a
                                   +0.055 ns
Clock-pin slew at tt               146.4 ps, none over  170.2 ps, 16 over
Slew pins over, ss / tt / ff       137 / 4 / 0          96 / 8 / 0
Capacitance pins over              1 (27.89 fF)         0
Cells added, resized, moved        385, 0, 0            386 changes
Power (workload, tt)               84.26 mW             n/a
Coverage, lines / branches         99.66% / 99.02%      n/a
=================================  ===================  ===================

6 Not met, and next steps
=========================

* Base revision: setup at tt and ff is 0.034 and 0.010 ns under release
  1.0's, on ``pk_valid`` to the ingest gate copies. The port buffer
  ``input74`` drives ``place30011`` (``buf_12``), then a 607 um hop to the
  enable cone's copy; a run of two repeaters whose hop is long is not
  thinned by either rule. Shift-mode setup (+2.386 ns against +2.769 ns)
  runs through nine ``clkbuf_2`` and ``buf_2`` repeaters with side loads on
  the reset bypass, which the ECO stage does not see, since it times func
  mode only. The tree's figures are F24's tree stage's.
* Changed revision: not signed off. The electrical class misses slew on
  137 pins at ss and 4 at tt, and capacitance on one SRAM output pin; the
  patch's longest new nets are the cause, with 15 changes left.
