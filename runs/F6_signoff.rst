.. ==========================================================================
.. F6_signoff.rst
.. Sign-off run F6 from a clean checkout, with its repeat
.. ==========================================================================

==========================================================
F6 Sign-off run with the macro clock pins balanced
==========================================================

1 What ran
==========

``make signoff`` in a fresh clone of commit 1643ef2 (outside the project
folder, empty build folder, 8 threads, 2026-12-26 UTC). Against run F4 the
flow has the macro balance step of trial T8 (route record section 20) and
0.1 ns less minimum input delay on the core clock's data inputs in the flow
(``tighten_input_hold``). Two commits were pulled into the clone while its
detailed route ran, before its ECO stage started; they change only the ECO
stage, which no earlier stage reads, so the stages before it are those of a
clean run of either commit:

* 4ec8db1: the ECO stage reads the constraints again once the extracted
  parasitics are loaded, so the port budgets count from the register
  nearest the clock's mean on real wires;
* 9a41318: the ECO stage's detailed router may run up to 25 passes (from 9).

====  =========  ===============  =================================================
Run   Commit     Time             What ran
====  =========  ===============  =================================================
F6    1643ef2,   04:43 to 07:21   synthesis to GDS, ``signoff run
      9a41318                     signoff/bsu.toml --record`` and the own steps
                                  (2 h 38 min); ECO stage from 9a41318
F6b   be39f2b    07:22 to 07:55   ``signoff run signoff/bsu.toml -j 8 --record``
                                  again on the layout of F6, in the project
                                  folder, with the pending list of F6
====  =========  ===============  =================================================

2 Stages
========

Flow figures from the stage logs, at ss_100C_1v60 with 5% OCV (setup, TNS)
and the flow's estimate or extraction, in ns:

=====================================  ==================  ==================
Stage                                  F4 (aa97ed3)        F6 (1643ef2)
=====================================  ==================  ==================
Synthesis to placement                 12 min              12 min
Placement, setup (TNS) / hold          +0.160 (0.0)        +0.160 (0.0)
                                       / +0.165            / +0.092
Tree, port units at ss                 within +0.349       within +0.349
Tree, macro clock pins at ss           +0.16 to +1.65      -0.105 to +0.219
Tree, setup (TNS) / hold               +0.002 / +0.085     +0.010 / +0.090
Global route, end of stage             -0.311 (-5.8)       -0.063 (-0.1)
                                       / +0.030            / +0.025
Detailed route, time                   60 min              56 min
Detailed route, markers / antennas     427 / 295           235 / 349
Extracted route, setup (TNS) / hold    -0.602 (-61.4)      -0.546 (-28.2)
                                       / -0.006            / -0.028
ECO, after repair                      -0.250 (-2.1)       -0.260 (-2.6)
                                       / +0.054            / +0.049
ECO, router passes and time            9, 12 min           22, 33 min
ECO, markers / antennas                328 / 296           0 / 349
=====================================  ==================  ==================

The tree row of F4 is read on F4's tree before the balance step (trial T8).
The ECO's detailed router converged: its markers went 2,891, 1,113, 960,
489, 300, 244, 171, 144, 128, 94, 85, 81, 81, 15, 15, 15, 5, 5, 3, 3, 3 and
0 over its 22 passes. The ECO repaired 51 setup endpoints by sizing (the
stage read +0.051 ns before its nets were routed again) and 31 hold
endpoints with buffers.

3 Verdicts
==========

============================  ===========================================
Run                           Verdict as printed
============================  ===========================================
F6                            SIGNOFF FAIL, 22 passed; failed: routing,
                              drc, lvs, slack; open: antenna, clocks,
                              electrical
F6b                           SIGNOFF OPEN, 26 passed; open: antenna,
                              slack, clocks, electrical; no check failed
============================  ===========================================

F6 failed only on pending rows that matched nothing: the block's routing,
LVS and DRC are clean and both hold rows pass, so the rows for router
markers, routing shorts, LVS shorts, DRC rules and hold at ff in both modes
had to go. Commit be39f2b removes them and gives the other rows F6's
figures; F6b ran sign-off again on the same layout with that list, and
every miss stood in it and every row matched a miss. F6b's figures are F6's
and are in ``runs/signoff.csv``; its lock check passes (it ran in the
project folder).
``make signoff``'s own steps all passed in F6: scan shift of the final
netlist, four-state check, clock report (macro balance included),
floorplan 17 of 17, density 50.5% / 26.1%, trace compare, hand-off views.

Worst slack by mode and corner, F6 (sign-off's extraction, ns):

=====  =============  =======  ======
Mode   Corner         Setup    Hold
=====  =============  =======  ======
func   ss_100C_1v60   -0.670   +0.291
func   tt_025C_1v80   +2.126   +0.128
func   ff_n40C_1v95   +2.871   +0.049
shift  ss_100C_1v60   +5.008   +0.248
shift  tt_025C_1v80   +8.965   +0.091
shift  ff_n40C_1v95   +10.582  +0.014
=====  =============  =======  ======

Clock report of F6 (``make clock-report`` step of ``make signoff``), clock
``clk``, func (shift the same), ns:

=============  ======  ===========  ============  ================
Corner         Skew    Insertion    Macro offset  Macro range
=============  ======  ===========  ============  ================
ss_100C_1v60   1.685   5.84 - 7.53  -0.050        -0.292 to +0.195
tt_025C_1v80   0.931   3.35 - 4.28  -0.023        -0.157 to +0.140
ff_n40C_1v95   0.614   2.32 - 2.93  -0.022        -0.103 to +0.097
=============  ======  ===========  ============  ================

F4 had a skew of 2.279 / 1.288 / 0.879 ns and macro pins 0.945 / 0.544 /
0.373 ns after the registers' mean on average (up to 1.594 ns at ss). The
ring clock's skew is 0.088 / 0.058 / 0.045 ns.

Port registers against the mean arrival of ``clk`` (sign-off's item
``port_skew``, limit 0.5 ns in func and 1.5 ns in shift), none over:

=====  =============  ========  ========
Mode   Corner         F6        F4
=====  =============  ========  ========
func   ss_100C_1v60   0.469     0.381
func   tt_025C_1v80   0.252     0.185
func   ff_n40C_1v95   0.164     0.122
shift  ss_100C_1v60   1.003     0.877
shift  tt_025C_1v80   0.531     0.467
shift  ff_n40C_1v95   0.336     0.305
=====  =============  ========  ========

The func figure at ss, ``u_drain.skid_data[0][61]`` 0.469 ns after the mean,
is 31 ps inside the limit.

Other figures of F6: cell area 600,597 um2, wire 5.61 m (F4 5.67 m), power
78.0 mW on the workload at tt (an estimate: the SRAMs' power is Liberty's
only), static IR drop 0.20% on each rail, no router marker, no short, LVS
clean (437,366 instances, 61,473 nets, 194 ports; SRAMs are black boxes),
no kit-deck DRC marker, 349 nets over the antenna rule, clock-pin slew
195.9 ps at tt on one pin, final utilization 53.27% without fill.

4 Misses
========

Every miss of F6 stands in ``signoff/pending`` of commit be39f2b:

* setup, func, ss: -0.670 ns, 89 endpoints, 25.49 ns in all, from
  ``g_bank[0].u_cand_list`` to ``u_halo_engine``. The launching register's
  clock arrives at 7.27 ns and the capturing one's at 5.51 ns: 1.76 ns of
  skew against the path, from the depth of the list bank's gated tree. The
  flow's ECO read -0.260 ns on its own extraction.
* clock slew at tt: 195.9 ps on one clock pin (limit 150 ps).
* slew 6,752 / 1,465 / 504 pins over at ss / tt / ff, capacitance 14 / 4 / 1
  pins, among them SRAM read-data pins at tt and ff.
* antennas: 349 nets. No antenna round follows the detailed route.

The hold miss of F4 at ff (pk_data[66], -0.008 ns) is gone: the worst hold
is +0.014 ns in shift at ff and +0.049 ns in func at ff.
