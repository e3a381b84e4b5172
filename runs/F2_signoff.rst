.. ==========================================================================
.. F2_signoff.rst
.. Sign-off runs from a clean checkout: F2, F3 and the repeats F3b and F3c
.. ==========================================================================

==================================================
F2 and F3 Sign-off runs from a clean checkout
==================================================

1 What ran
==========

Each run is ``make signoff`` in a fresh clone of the named commit, with an
empty build folder, at the flow's 8 threads: synthesis, floorplan, grid,
placement with scan, clock tree, global route, detailed route, ECO, fill,
final views and GDS, then ``signoff run signoff/bsu.toml -j 8 --record``
and the project's own steps, one after the other. The two runs ran side by
side on the 15 cores of the machine (2026-12-25, UTC).

====  =========  ===============  =================================================
Run   Commit     Time             Changes against run F1
====  =========  ===============  =================================================
F2    0035213    17:19 to 20:08   port buffers on the scan inputs; no antenna round
                                  after the detailed route; shift constraints with
                                  the crossing bounds (by clock)
F3    2c9d57c    18:12 to 20:38   as F2, and the edge strips kept free during
                                  global placement (route record section 15)
F3b   ad85dd8    20:40 to 21:10   ``signoff run`` again on the layout of F3, with
                                  the shift constraints of be41192 (bounds by
                                  register) and the pending list of F3
F3c   42366df    21:03 to 21:26   ``signoff run`` again on the same layout, with
                                  the pending list of F3b
====  =========  ===============  =================================================

The flow reads only the func and common constraints (the shift constraints
are read by sign-off, the clock report and the hand-off copy), so the layout
of F3 is the layout that commit ad85dd8 builds. F2 and F3 ran in clones
outside the project folder, where sign-off's lock check has nothing to
compare and reads N/A; F3b and F3c ran in the project folder, where it
passes.

2 Stages
========

Flow figures from the stage logs, at ss_100C_1v60 with 5% OCV (setup, TNS)
and the flow's estimate or extraction, in ns:

=====================================  ==================  ==================
Stage                                  F2 (0035213)        F3 (2c9d57c)
=====================================  ==================  ==================
Synthesis to placement                 10 min              11 min
Placement, setup (TNS) / hold          -0.949 (-4.0)       -0.479 (-1.4)
                                       / +0.165            / +0.166
Tree, setup (TNS) / hold               -0.026 / +0.087     +0.030 / +0.094
Global route, end of stage             -1.364 (-15.5)      -0.258 (-0.9)
                                       / -0.116            / +0.005
Detailed route, time                   75 min              65 min
Detailed route, markers / antennas     1,291 / 364         472 / 335
Extracted route, setup (TNS) / hold    -1.402 (-54.0)      -0.974 (-51.4)
                                       / -0.192            / -0.113
ECO, after repair (estimate)           -0.634 (-6.9)       -0.472 (-6.1)
                                       / +0.052            / +0.051
ECO, markers / antennas                804 / 368           467 / 338
Whole ``make signoff``                 2 h 49 min          2 h 26 min
=====================================  ==================  ==================

3 Verdicts
==========

============================  ===========================================
Run                           Verdict as printed
============================  ===========================================
F2                            SIGNOFF FAIL, 22 passed; failed: slack,
                              electrical; open: routing, antenna, drc,
                              lvs, clocks
F3                            SIGNOFF FAIL, 22 passed; failed: slack,
                              clocks, electrical; open: routing, antenna,
                              drc, lvs
F3b                           SIGNOFF FAIL, 23 passed; failed: slack;
                              open: routing, antenna, drc, lvs, clocks,
                              electrical
F3c                           SIGNOFF OPEN, 23 passed; open: routing,
                              antenna, drc, lvs, slack, clocks,
                              electrical; no check failed
============================  ===========================================

A check is open where every miss stands in ``signoff/pending``, and failed
where a miss does not, or where a pending row matches nothing. In F2 and F3
the row for ``scan_in[7]``'s port buffer matched nothing (the buffer is in
since 0035213), and the shift constraints of those commits bounded
``scan_en`` to the registers of ``ring_clk`` at 13.333 ns (setup -18.181 ns
in F2, -16.709 ns in F3, 154 and 254 endpoints); commit be41192 names the
registers in the bounds. F3b then showed the setup miss of ``scan_en`` to
the registers of ``clk`` in shift (-1.647 ns, 100 endpoints at ss), which
the larger miss had hidden; its row was added for F3c, in which every miss
stands in the pending list and every pending row matches a miss. F3c's
figures are those of F3b and are in ``runs/signoff.csv``.

Worst slack by mode and corner, F3b (sign-off's extraction, ns):

=====  =============  =======  ======  =============  ============
Mode   Corner         Setup    Hold    Output setup   Output hold
=====  =============  =======  ======  =============  ============
func   ss_100C_1v60   -0.881   +0.359  +1.306         +0.828
func   tt_025C_1v80   +2.028   +0.141  +3.204         +0.399
func   ff_n40C_1v95   +2.850   +0.062  +3.534         +0.243
shift  ss_100C_1v60   -1.647   -2.485  +23.973        +0.828
shift  tt_025C_1v80   +9.135   -1.445  +26.352        +0.399
shift  ff_n40C_1v95   +10.652  -0.920  +27.443        +0.243
=====  =============  =======  ======  =============  ============

Other figures of F3b: cell area 612,739 um2, wire 6.12 m, power 78.2 mW on
the workload at tt (an estimate: the SRAMs' power is Liberty's only), static
IR drop 0.20% on each rail, 440 router markers, 141 shorts, 48 LVS shorts,
98 kit-deck DRC markers, 338 nets over the antenna rule.

4 Misses
========

Every miss of F3b, with its figure, stands in ``signoff/pending``:

* setup, func, ss: -0.881 ns, 215 endpoints, from ``g_bank[0].u_cand_list``
  to ``u_buffer_ctrl``; nets that global routing takes round the central
  channel, and an ECO that may only size cells.
* setup, shift, ss: -1.647 ns, 100 endpoints from ``scan_en``. The flow
  times only the func constraints, where ``scan_en`` has no budget, so
  repair built its net as a chain of about 40 buffers, 28 ns at ss.
* hold, shift, all corners: -2.485 / -1.445 / -0.920 ns, 4 endpoints from
  ``scan_in[6]`` to ``u_drain.pc_data``. The flow's hold repair does not see
  ``scan_in`` (no timing in func), and these registers' clock arrives late.
* clock port skew: 2.710 ns (ss), 1.533 ns (tt), 0.956 ns (ff) at
  ``u_drain.pc_data[73]`` (limit 0.5 ns in func, 1.5 ns in shift). One net
  of ``u_drain``'s gated tree, ``clkbuf_2_2__f_u_drain.gated_clk_split0_split1``,
  is routed round the central channel: 810 fF and 1.17 ns of slew at ss,
  and 1.37 ns in the leaf buffer behind it. F2, without that detour, had
  1.104 / 0.612 / 0.399 ns.
* clock slew at tt: 205.5 ps on one clock pin (limit 150 ps).
* slew 7,512 / 1,825 / 1,218 pins over at ss / tt / ff, capacitance 48 / 11
  / 4 pins, among them one SRAM read-data pin (30.8 fF, limit 27.6 fF).
* 338 nets over the antenna rule: no antenna round follows the detailed
  route (in R11 the rounds made the routing worse).
* routing: 440 markers, 319 of them met1 and met2 shorts, and 141 shorts,
  in the central channel where the engine and the list banks stand; LVS 48
  shorts, the same places; kit deck 98 markers (m1.2 55, m2.2 31, m1.7 6,
  m1.1 4, m2.7 1, m3.2 1). The SRAMs are black boxes to LVS and DRC, and
  density was not checked.

5 Own steps
===========

Steps of ``make signoff`` in run F3 (the same results in F2 unless given):

================================  ======  ================================================
Step                              Result  Figures
================================  ======  ================================================
``signoff-run``                   FAIL    see section 3
``scan-shift-final``              PASS    8 of 8 chains intact, 764 to 765 and 154 flops
``xcheck``                        PASS    no control output unknown after reset
``clock-report``                  PASS    see below
``check-floorplan``               PASS    every target met
``check-density-routed``          PASS    engine 50.1% (F2 58.4%), ring node 30.3%
                                          (F2 21.1%), limit 60%
``trace-compare``                 PASS    50,585 clk and 13,489 ring_clk cycles identical
``handoff``                       PASS    setup -0.472 / +2.043 / +2.774 ns and hold
                                          +0.373 / +0.153 / +0.051 ns at ss / tt / ff
================================  ======  ================================================

``make signoff`` ended with "signoff: 7 passed, 1 failed" in both runs.
The hand-off copy of the shift constraints was taken again from commit
be41192 after F3.

Clock report of F3 (late rising arrivals at register and macro clock pins,
ns; the shift mode gives the same figures):

======  =============  ========  ====  ====  =====  =====  =====  =====  ======
Mode    Corner         Clock     Regs  Macr  Min    Mean   Max    Skew   Offset
======  =============  ========  ====  ====  =====  =====  =====  =====  ======
func    ss_100C_1v60   clk       5354  14    5.308  6.274  8.786  3.478  0.683
func    ss_100C_1v60   ring_clk  154   0     1.048  1.094  1.117  0.068  n/a
func    tt_025C_1v80   clk       5354  14    3.067  3.611  5.189  2.122  0.377
func    tt_025C_1v80   ring_clk  154   0     0.605  0.636  0.652  0.047  n/a
func    ff_n40C_1v95   clk       5354  14    2.130  2.498  3.651  1.521  0.256
func    ff_n40C_1v95   ring_clk  154   0     0.420  0.443  0.456  0.037  n/a
======  =============  ========  ====  ====  =====  =====  =====  =====  ======

In F2 the skew of ``clk`` was 2.527 / 1.446 / 0.990 ns (max 7.946 ns at ss).
The core is 4,959,733 um2; starting utilization 46.06%, 53.51% after
routing (placed cells and macros, no fill; F2 53.66%).

6 Next
======

* The detoured tree net drives three leaf buffers of ``u_drain`` at x 2,519
  to 2,728 um, y 1,012 to 1,202 um, from a buffer at (2,469, 1,129) um: a
  half-perimeter of about 450 um, routed at 810 fF. Two of its loads stand
  in the 60 um strip between the halo model and the east core edge, which
  carries the halo model's port-1 address pins, because the point-cloud pins
  beside that strip pull ``u_drain``'s output registers there. The pins want
  the part of the east edge above the halo model, and the clock nets want
  routing first, on met3 and met4 with a wider rule.
* Give ``scan_en`` a budget in the flow's constraints, so that repair builds
  a tree for it, and let the flow's hold repair see the scan inputs.
* Pin access in the engine and list banks: padding took 12 to 17% off the
  early markers (trial T2) but cost setup; the central channel needs more
  room or less crossing traffic.
* Antennas: repair in the ECO stage, where the router runs anyway.
