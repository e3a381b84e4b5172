.. ==========================================================================
.. F4_signoff.rst
.. Sign-off run F4 from a clean checkout, with its repeats
.. ==========================================================================

==============================================
F4 Sign-off run with the port register window
==============================================

1 What ran
==========

``make signoff`` in a fresh clone of commit aa97ed3 (outside the project
folder, empty build folder, 8 threads, 2026-12-26 UTC). Against run F3 the
flow has the changes of trials T3, T5 and T6 (route record sections 17 and
18): point-cloud pins above the halo model, copies of the port-path clock
gates, the port register window, the ``scan_en`` tree with its budget, and
the fallback for ``DPL-0036`` in global routing.

====  =========  ===============  =================================================
Run   Commit     Time             What ran
====  =========  ===============  =================================================
F4    aa97ed3    00:31 to 02:07   synthesis to detailed route; the ECO stage
                                  stopped on ``GRT-0116`` (incremental global
                                  route with congestion, after 438 nets were
                                  routed again)
F4    3efb24b    02:10 to 02:58   ``make signoff`` again in the same clone: the
                                  ECO stage allows local congestion in its
                                  incremental route; the stages before it were
                                  not run again (their inputs' contents were
                                  unchanged), then ECO, fill, GDS, sign-off and
                                  the own steps
F4b   03223c3    03:00 to 03:22   ``signoff run`` again on the layout of F4, in
                                  the project folder, with the pending list of
                                  F4
F5    03223c3    03:00 to 03:36   ``make signoff`` again in F4's clone with the
                                  ECO's hold margin raised from 0.05 to 0.12 ns:
                                  ECO, fill, GDS and sign-off; stopped by hand
                                  during sign-off's DRC once its timing and
                                  routing items were read
====  =========  ===============  =================================================

2 Stages
========

Flow figures from the stage logs, at ss_100C_1v60 with 5% OCV (setup, TNS)
and the flow's estimate or extraction, in ns:

=====================================  ==================  ==================
Stage                                  F3 (2c9d57c)        F4 (aa97ed3)
=====================================  ==================  ==================
Synthesis to placement                 11 min              12 min
``scan_en`` tree                       none (chain)        573 buffers, 3 levels
Placement, setup (TNS) / hold          -0.479 (-1.4)       +0.160 (0.0)
                                       / +0.166            / +0.165
Tree, port units at ss                 n/a                 within +0.349
Tree, setup (TNS) / hold               +0.030 / +0.094     +0.002 / +0.085
Global route, end of stage             -0.258 (-0.9)       -0.311 (-5.8)
                                       / +0.005            / +0.030
Detailed route, time                   65 min              60 min
Detailed route, markers / antennas     472 / 335           427 / 295
Extracted route, setup (TNS) / hold    -0.974 (-51.4)      -0.602 (-61.4)
                                       / -0.113            / -0.006
ECO, after repair (estimate)           -0.472 (-6.1)       -0.250 (-2.1)
                                       / +0.051            / +0.054
ECO, markers / antennas                467 / 338           328 / 296
=====================================  ==================  ==================

The detailed router's first passes left 104,127, 79,777 and 76,437
markers (F3: 119,651, 91,689 and 86,187).

3 Verdicts
==========

============================  ===========================================
Run                           Verdict as printed
============================  ===========================================
F4                            SIGNOFF FAIL, 22 passed; failed: slack,
                              clocks; open: routing, antenna, drc, lvs,
                              electrical
F4b                           SIGNOFF OPEN, 23 passed; open: routing,
                              antenna, drc, lvs, slack, clocks,
                              electrical; no check failed
============================  ===========================================

F4 failed on three items only, none of them a new miss of the block's
clocks: the pending rows for the port skew and for shift setup matched
nothing (both now pass), and hold at ff missed by 8 ps on two endpoints
from ``pk_data[66]``, which had no row. Commit 03223c3 removes the two rows
and adds the hold rows; F4b ran sign-off again on the same layout with
that list, and every miss stood in it and every row matched a miss. F4b's
figures are F4's and are in ``runs/signoff.csv``; its lock check passes
(it ran in the project folder).

Worst slack by mode and corner, F4 (sign-off's extraction, ns):

=====  =============  =======  ======  =============  ============
Mode   Corner         Setup    Hold    Output setup   Output hold
=====  =============  =======  ======  =============  ============
func   ss_100C_1v60   -0.664   +0.160  +2.987         +0.855
func   tt_025C_1v80   +2.129   +0.045  +3.582         +0.411
func   ff_n40C_1v95   +2.869   -0.008  +3.810         +0.244
shift  ss_100C_1v60   +4.831   +0.160  +25.798        +0.855
shift  tt_025C_1v80   +8.878   +0.045  +27.571        +0.411
shift  ff_n40C_1v95   +10.530  -0.008  +28.306        +0.244
=====  =============  =======  ======  =============  ============

Port registers against the mean arrival of ``clk`` (sign-off's item
``port_skew``, limit 0.5 ns in func and 1.5 ns in shift), with F3's figures:

=====  =============  =========================  =========================
Mode   Corner         F4                         F3
=====  =============  =========================  =========================
func   ss_100C_1v60   0.381 ns, 0 of 440 over    2.710 ns, 326 of 440 over
func   tt_025C_1v80   0.185 ns, 0 of 440 over    1.533 ns, 38 of 440 over
func   ff_n40C_1v95   0.122 ns, 0 of 440 over    0.956 ns, 24 of 440 over
shift  ss_100C_1v60   0.877 ns, 0 of 5,354 over  2.710 ns, 24 of 5,354 over
shift  tt_025C_1v80   0.467 ns, 0 of 5,354 over  1.533 ns, 12 of 5,354 over
shift  ff_n40C_1v95   0.305 ns, 0 of 5,354 over  0.956 ns, 0 of 5,354 over
=====  =============  =========================  =========================

The ring clock's port registers stand within 0.052 ns of its mean.

Other figures of F4: cell area 605,725 um2, wire 5.67 m (F3 6.12 m),
power 78.8 mW on the workload at tt (an estimate: the SRAMs' power is
Liberty's only), static IR drop 0.21% on each rail, 314 router markers,
100 shorts, 37 LVS shorts, 71 kit-deck DRC markers, 296 nets over the
antenna rule, clock-pin slew 200.8 ps at tt on one pin.

4 Misses
========

Every miss of F4 stands in ``signoff/pending`` of commit 03223c3:

* setup, func, ss: -0.664 ns, 88 endpoints, 25.75 ns in all, from
  ``g_bank[0].u_cand_list`` to ``u_halo_engine``.
* hold, func and shift, ff: -0.008 ns on two endpoints, ``pk_data[66]`` to
  ``u_ingest.skid_data[1][66]``. The ECO read +0.054 ns on its own
  extraction, which it reads at both corners, where sign-off takes minimum
  RC at the fast corner. Run F5 raised the ECO's hold margin from 0.05 to
  0.12 ns (commit 03223c3): the ECO then read +0.116 ns, but sign-off still
  read -0.0077 ns on the same two endpoints, and the router's markers rose
  from 328 to 445 (routing items of F5: met1 shorts 197, met1 spacing 80,
  met2 shorts 62, met2 spacing 43, met3 spacing 14, met4 spacing 3). The
  margin went back to 0.05 ns. The 8 ps are not an extraction difference
  of the ECO's repair; the input path's hold against the mean arrival wants
  a reading of its own.
* clock slew at tt: 200.8 ps on one clock pin (limit 150 ps).
* slew 7,361 / 1,652 / 602 pins over at ss / tt / ff, capacitance 14 / 8 / 1
  pins, among them one SRAM read-data pin.
* 296 nets over the antenna rule (no antenna round after the detailed
  route).
* routing: 314 markers (177 met1 shorts, 72 met1 spacing, 39 met2 shorts,
  26 met2 spacing) and 100 shorts in the central channel; LVS 37 shorts,
  the same places; kit deck 71 markers (m1.2 51, m2.2 16, m1.1 2, m1.7 2).
  The SRAMs are black boxes to LVS and DRC, and density was not checked.

5 Own steps
===========

================================  ======  ================================================
Step                              Result  Figures
================================  ======  ================================================
``signoff-run``                   FAIL    see section 3
``scan-shift-final``              PASS    8 of 8 chains intact
``xcheck``                        PASS    no control output unknown after reset
``clock-report``                  PASS    see below
``check-floorplan``               PASS    17 of 17 targets
``check-density-routed``          PASS    engine 49.0%, ring node 27.1%, limit 60%
``trace-compare``                 PASS    50,585 clk and 13,489 ring_clk cycles identical
``handoff``                       PASS    setup -0.250 / +2.162 / +2.828 ns and hold
                                          +0.115 / +0.039 / +0.009 ns at ss / tt / ff
================================  ======  ================================================

``make signoff`` ended with "signoff: 7 passed, 1 failed".

Clock report of F4 (late rising arrivals at register and macro clock pins,
ns; the shift mode gives the same figures):

======  =============  ========  ====  ====  =====  =====  =====  =====  ======
Mode    Corner         Clock     Regs  Macr  Min    Mean   Max    Skew   Offset
======  =============  ========  ====  ====  =====  =====  =====  =====  ======
func    ss_100C_1v60   clk       5354  14    5.801  6.486  8.080  2.279  0.945
func    ss_100C_1v60   ring_clk  154   0     1.059  1.107  1.131  0.071  n/a
func    tt_025C_1v80   clk       5354  14    3.342  3.720  4.630  1.288  0.544
func    tt_025C_1v80   ring_clk  154   0     0.612  0.644  0.660  0.048  n/a
func    ff_n40C_1v95   clk       5354  14    2.311  2.572  3.191  0.879  0.373
func    ff_n40C_1v95   ring_clk  154   0     0.424  0.449  0.462  0.038  n/a
======  =============  ========  ====  ====  =====  =====  =====  =====  ======

The core is 4,959,733 um2; starting utilization 46.06%, 53.37% after
routing (placed cells and macros, no fill).

6 Next
======

* The macros' clock pins stand 0.945 ns after the registers' mean at ss
  (offset column); sign-off does not judge it, but the block's plan wants
  macros and flops balanced.
* Setup in func: the worst paths run from the list banks to the engine
  across the central channel.
* Routing markers, shorts and antennas in the central channel.
