.. ==========================================================================
.. R1_route_trial.rst
.. First clock tree and global route
.. ==========================================================================

======================================
R1 First clock tree and global route
======================================

1 Clock tree
============

The clock tree was built on the P2 placement (commit fe3aa63) with the stage
scripts of commit ee79e7a. The stock tree gave insertion delays of 5.2 to
7.0 ns, a 2.0 ns slew on the ``clk`` port net and 0.85 ns on its branches. The
stage now buffers each clock port, splits every branch whose loads see more
than 0.40 ns (31 splits, no branch gains a stage) and removes delay buffers
from the ungated register tree while it lags the mean arrival by more than
0.15 ns.

The figures at the slow corner, with placement parasitics, are listed below.

==========================================  ==================
Figure                                      Value
==========================================  ==================
``clk`` register arrivals                   4.30 to 5.13 ns
``clk`` port-path registers from the mean   within 0.25 ns
``ring_clk`` register arrivals              2.37 to 2.55 ns
Latest SRAM clock pin (``u_halo_model``)    5.91 ns
Setup WNS, ss, after repair                 +0.093 ns
Hold WNS, ff, after repair                  +0.094 ns
Cells (no taps)                             55,589
==========================================  ==================

Before repair the tree took setup to -1.913 ns, because the SRAM clock pins
arrive about 1.1 ns after the registers' mean.

2 Global route
==============

Global routing stopped with 419 overflows (GRT-0116). The congestion report
gives the layers below.

=====  ========  ========  ========
Layer  Usage     Overflow  Note
=====  ========  ========  ========
met1   28.1%     21
met2   31.3%     243       vertical
met3   18.7%     69
met4   22.5%     86
=====  ========  ========  ========

Overall usage is about a quarter of the tracks, so the shortage is local.
About 80% of the overflow lies on three gcell rows, at y = 469.2, 986.7 and
1780.2 um. These are the macro edges whose pins face up: the south row's
port-0 edge, and the ``dout1`` edges of the halo model and the north row.
The global router sees no capacity on most of those edges, while the north
row's port-0 edge, which faces down, shows none of it.

Nine settings were tried. Heavier layer adjustments made it worse (0.45 and
0.35 on met1 and met2 gave 21,087 overflows, 0.25 gave 1,571), and the lightest
(0.10 and 0.05) gave 419. Moving the routing grid origin, adjusting regions
and blocking over the macros changed nothing.

3 Clock tree on the ring-region placement (R2)
==============================================

The same clock tree stage on the P3 placement, with the reset input delays
launched at the ideal edge, took setup to -0.498 ns and hold to -0.729 ns
before repair, and to +0.382 ns and +0.099 ns after it, with placement
parasitics. The block then holds 56,122 cells, taps left out. Global routing
was not run on it.

4 Global route on the P4 placement (R3)
=======================================

The placement of P4 (commit 359dab2, flow scripts of commit 9dae56a) was run
through the clock tree and global routing in one make run. The tree met
+0.074 ns setup and +0.092 ns hold after repair (-1.739 ns and -0.349 ns
before). Global routing stopped with 4,262 overflows, listed below.

=====  ========  ========
Layer  Usage     Overflow
=====  ========  ========
met1   31.7%     862
met2   35.4%     2,855
met3   21.7%     364
met4   22.9%     181
=====  ========  ========

Here the overflow is spread over the south macro row (y from about 365 to
470 um, x from about 800 to 1,400 um over ``u_tile1_slot1``) and the macro
edges, and the most frequent named nets are the tile read-data captures
(``tile_dout1_q``). The plan turns each macro's port-1 read data outward, so
the captured data of all six tile macros crosses its macro to reach the
engine in the central channel, where only met4 is free of the macro's own
obstructions and the grid's met4 straps take part of it. The edge overflow
of R1 and this one have the same root.

5 Halo model moved east (R4)
============================

Read net by net, the R3 overflow had a plain cause. Of the 273 nets that ran
straight through blocked routing cells, most joined a repair buffer just
above the south row (y about 476 um) to one just above the halo model
(y about 990 um) at the same x. The halo model stood above the middle south
macro, so every wire between that macro's region and the engine had to pass
over two macros, and the macros block met1 to met3 and met4 between x 116 and
598 um of their width. The router left them there rather than take them round.

The halo model was moved to the east end of the central channel, half way
between the rows, with a 60 um strip to the east core edge (commit of this
record). Placement then gave +0.999 ns setup, the tree +0.077 ns setup and
+0.088 ns hold after repair, and global routing fell from 4,262 to 427
overflows.

The 427 were on two rows of routing cells only, at y = 469.2 and 1780.2 um,
the up-facing pin edges of the south and north rows, with capacities of 0 to
2 on each vertical edge. The router's source explains it. For a vertical
layer an obstruction blocks the upward edge of the highest routing cell that
it reaches, however little of that cell it covers, and each north-edge pin
then gets one track back. The SRAM's met2 and met4 obstructions stop 0.62 um
short of its edge. With the edge 0.8 um above a cell boundary (south row) or
1.74 um (north row), the obstructions reached into the cell row above the
boundary, and that row kept one track per pin for every net along the edge.

6 Up-facing macro edges 0.4 um above a boundary (R5)
====================================================

Every up-facing pin edge (the south row's port-0 edge, the north row's and
the halo model's read-data edges) now lies 0.4 um above a routing cell
boundary, so the obstructions end in the cell below. Down-facing edges keep
their capacity wherever they lie and follow from the macro height. Moving the
grid origin by ``global_route -grid_origin {0 400}`` on the R4 tree gave the
same 427 overflows in the same cells, so the tool does not apply that option,
which also explains the earlier trial on P2 that changed nothing.

==================================  =============  =============  =========
Figure                              R3             R4             R5
==================================  =============  =============  =========
Halo model                          centre         east end       east end
Up-facing edge above cell boundary  0.8 / 1.74 um  0.8 / 1.74 um  0.4 um
Placement setup WNS                 +0.752 ns      +0.999 ns      +1.292 ns
Tree setup after repair             +0.074 ns      +0.077 ns      +0.088 ns
Tree hold after repair              +0.092 ns      +0.088 ns      +0.090 ns
Global route overflow               4,262          427            0
==================================  =============  =============  =========

The global route of R5 used 31.6% of met1, 34.2% of met2, 26.6% of met3 and
28.7% of met4. Its antenna repair then placed 13,409 diodes in five rounds and
left 13 nets over the rule, and the diodes' load took the worst setup slack
from +0.001 ns after timing repair to -0.385 ns (TNS -3.5 ns) and hold to
-0.157 ns. The stage now repairs antennas first and timing after them.

The placement of R5 also put the engine's registers at 61.7% of the free sites
in a 100 um window at the south row's edge, against the 60% of the change
provision, so the placement density target was lowered from 0.50 to 0.45.

7 Detailed routing trial and heavier derating (R6)
==================================================

A detailed routing trial ran on the R5 global route (placement density 0.50,
layer adjustments of 0.10, 0.10, 0.05 and 0.05 on met1 to met4). Its first
pass took 25 minutes on six threads and ended with these markers.

==============  ======  ======  ======  ======
Marker          met1    met2    met3    met4
==============  ======  ======  ======  ======
Short           98,757  30,102  7,603   2,146
Metal spacing   12,292  8,253   3,034   94
==============  ======  ======  ======  ======

In all 174,156 markers were left, and the second pass still had 165,731 at
60% of the block, so the trial was stopped. The global router had been told
that 90% of met1 and met2 was free, which the cells' pins and the met1 rails
do not leave.

The adjustments were raised to 0.45 and 0.35 on met1 and met2 and 0.10 above,
on the same clock tree database of the 0.45-density placement. The first pass
of global routing then had 78,158 overflows (met2 62,883, met4 13,196), nearly
all vertical and in the middle of the central channel (x 800 to 1,600 um,
y 600 to 1,200 um), where the list banks and the engine stand, with demand up
to 2.3 times the capacity of a routing cell. After 24 of its 50 repair
iterations and 35 minutes it had not finished, and it was stopped.

The logic fills about a ninth of the sites outside the macros, and the placer
had packed it to its target of 0.45 around the engine, so the placement
density target was lowered to 0.30 (R7).

8 Spread placement (R7)
=======================

At a density target of 0.30 the placement missed setup by 0.949 ns (TNS
-4.0 ns), which the tree stage repaired to +0.065 ns with +0.091 ns hold. The
engine's worst 100 um window holds 40.6% of its free sites. Global routing of
that tree with each pair of met1 and met2 adjustments gave the figures below.

===================  ================  ========================  ==========
met1 / met2          Overflow          Where                     Time
===================  ================  ========================  ==========
0.30 / 0.25          1,474 after 50    y 876 to 938 um, x 1,000  40 min
                     repair passes     to 2,000 um, vertical
0.20 / 0.15          0 after 26        (none)                    22 min
                     repair passes
===================  ================  ========================  ==========

The same 0.30 / 0.25 pair on the 0.45-density placement ended with 12,401
overflows. The 0.20 / 0.15 route is the one carried on, with 0.10 on met3 and
met4. Its repair passes took long detours: setup fell to -8.853 ns (TNS
-1,333 ns) and hold to -1.279 ns before antenna and timing repair.

Carried on with antenna repair ahead of timing repair, the stage twice stopped
in ``repair_timing`` with ``[ERROR EST-0104] inconsistent parasitics state``,
once with the diodes' supplies connected in between and once without. After
the five antenna rounds (17,300 nets routed again, 14,300 diodes) setup stood
at -5.910 ns (TNS -183 ns) and hold at -1.580 ns. Timing repair now comes
first again and the antenna repair last, and the diodes' load is left to the
ECO stage, which times the routed block on extracted parasitics.

9 Global route with timing repair first (R8)
============================================

With timing repair ahead of antenna repair (commit 2f2b0da) the stage ran to
its end on the R7 tree: no overflow, setup repaired from -8.853 ns to
-4.521 ns (TNS -59.1 ns, ``RSZ-0062`` unable to repair all setup violations),
hold from -1.279 ns to -1.040 ns, 193 diodes, and one net still over the
antenna rule. The worst path shows the two causes.

* One net, driven by an ``o2111ai_4`` in the engine's address logic, carries
  0.471 pF, with a 4.2 ns slew and 3.2 ns of delay. The global router's
  repair passes take such nets far round the congested middle, and the stage
  runs no ``repair_design`` on routed parasitics to buffer them again.
* The clock trunk's relay buffer drives 0.635 pF on its routed wire, so the
  launching register of list bank 1 is clocked 1.8 ns after the engine's
  capturing register. The tree was balanced on placement estimates.

A trial with ``global_route -critical_nets_percentage 10`` on the same tree
gave the same route, down to the -8.853 ns before repair, so that option does
not keep critical nets off the detours here.

Detailed routing was not started on this result, because its timing is far
from met. The next trial is to route the clock trunk and the long nets before
the congestion passes move them (non-default rules or a clock routed first),
to run ``repair_design`` after global routing, and to spread the list banks
so that the derating of met1 and met2 no longer needs detours.

10 Global route with repair_design (R9)
=======================================

``repair_design`` was added after global routing, ahead of timing repair, on
the same R7 tree. It took about five minutes, inserted 2,113 buffers, resized
2,344 cells (+2.2% area) and moved setup from -8.853 ns to -3.837 ns. Timing
repair then reached the figures below.

===================================  ==============  ==============
Figure                               R8              R9
===================================  ==============  ==============
Setup WNS after repair, ss           -4.521 ns       -0.931 ns
Setup TNS after repair               -59.1 ns        -1.8 ns
Hold WNS after repair, ff            -1.040 ns       -0.365 ns
Worst setup endpoint                 engine address  ingest clock
                                     register        gate enable
===================================  ==============  ==============

The remaining hold misses are on scan inputs of list bank 1, whose clock
arrives late through the routed trunk, so the clock trunk is the next item.
The R9 figures are those of the trial's log up to timing repair; its antenna
repair found 3,107 violations in its first round and had not finished when
this record was written, so the stage's end figures are not recorded.

11 Clock repeaters (R10)
========================

The R8 database showed where the late clock of list bank 1 came from. The
trunk net from ``clk_relay_buffer31861_split0`` (1725, 724) to
``clkbuf_0_clk_split2`` (1167, 1115) spans 950 um, but its global route had
102 met1 and 104 met2 guide cells and 0.635 pF, and its wire delay at the fast
corner was 0.891 ns. The clock layers given to the router (met3 and met4) did
not keep it off met1 and met2, and the congestion passes took it round the
middle of the block.

The clock-tree stage (commit 7e0618a) now gives every clock load that lies
more than 400 um from its driver a repeater (``clkbuf_16``) halfway, in up to
four passes, so that no trunk wire is long enough for a detour to cost much.
It inserted 65 repeaters. Both the trial at six threads and the stage at
eight gave the same figures.

===================================  ==============  ==============
Figure                               R9              R10
===================================  ==============  ==============
After the tree, setup / hold         +0.065/+0.091   -0.026/+0.087
After global routing, setup          -8.853 ns       -6.449 ns
After global routing, TNS            -1332.8 ns      -443.2 ns
After global routing, hold           -1.279 ns       -0.690 ns
After repair_design, setup           -3.837 ns       -1.358 ns
After repair_design, TNS             -279.0 ns       -19.8 ns
End of stage, setup (TNS)            n/a             -1.124 (-14.0)
End of stage, hold                   n/a             -0.012 ns
===================================  ==============  ==============

The end-of-stage figures include 240 hold buffers and the diodes of the
antenna rounds; after them the global router still counted 24 violations
and ``check_antennas`` one net, left to the detailed-routing stage. The worst setup
path now starts at ``u_halo_engine.u_scale[5]`` and runs through a chain of
16 buffers that ``repair_design`` put on a net between two engine cells
240 um apart (``_34379_`` at 1327, 987 to ``_34380_`` at 1324, 751): its
global route goes out to x = 445 and back. The clock gate of the engine drives
0.175 pF with a 0.79 ns slew at the slow corner.

Why the nets detour: a global route with no congestion passes
(``-congestion_iterations 0 -allow_congestion``) on the R10 tree leaves 44,319
overflows, 87% of them on met2, and 92% vertical. They lie over the macro
rows (x 800 to 1400 in both rows), in the engine area (x 1000 to 1400,
y 800 to 1000) and beside the halo model. The nets over the north row join
cells in the 40 um strip above the macros (for example the port-1 capture
register ``u_tile0_slot0.dout1_q[17]`` at 1160, 1807, placed above the
middle macro) to the central channel, and scan connections stitched across
the row. Met1 to met3 and nearly all of met4 are blocked over a macro, so
each such net overflows until the router takes it round.

12 First detailed route (R11)
=============================

The global-route stage of commit 7e0618a (the R10 tree, at eight threads,
with the same figures as the trial) was routed in detail by the stage of that
commit: up to 11 passes, then up to two rounds of antenna repair, each with
11 passes of its own. It took 3 h 7 min at eight threads (11:24 to 14:31).

=======================================  ==========================
Figure                                   R11
=======================================  ==========================
Markers after pass 0, 1, 2, 3            125,268, 98,823, 94,891, 36,327
Markers after the first 11 passes        1,052
After antenna round 1 (11 passes)        1,861 (round started at 49,473)
After antenna round 2 (11 passes)        2,362
Antenna violations left                  20 nets
Wire length                              6.24 m
=======================================  ==========================

Of the 2,362 markers, 1,785 are met1 shorts and spacing and 565 met2; all of
them lie in the central channel between x = 750 and 1,750 um and y = 750 and
1,250 um, where the engine and the list banks stand. The first pass's markers
were 63,828 met1 shorts of 94,891: the global router, at 0.20 derating on
met1, gives met1 as much wire as met2 (2.16 m each), which the cells' rails
and pins there do not leave room for. Both antenna rounds made the routing
worse (1,052 to 2,362 markers) and left 20 nets over the rule, because each
round's diodes move cells and reroute whole nets.

13 Global-route trials after R10
================================

Two trials ran beside the detailed route, each judged at global route.

* Met1 derating 0.50 in place of 0.20, the rest unchanged, on the R10 tree:
  the router still had overflow after 50 congestion passes and stopped
  (``GRT-0116``). Horizontal capacity is not what runs out here.
* The site rows in the edge strips, between the macro rows and the die edge,
  cut back to the east of the macro rows, so that no cell stands there and
  only the port-1 read data is routed there (floorplan trial; the tree and
  the repair stages needed ``detailed_placement -max_displacement`` for
  cells that the tree builder put in the strips). Placement setup was
  -0.213 ns, the tree gave -0.028 ns and +0.090 ns, and global routing gave
  -2.408 ns setup (TNS -78.3 ns) and -0.456 ns hold, from -6.449 ns
  (TNS -443.2 ns) and -0.690 ns with the R10 floorplan. ``repair_design``
  then made setup worse (-3.537 ns), and the legalization after timing repair
  failed on one of its wire buffers (``wire34143``, ``DPL-0036``), which it
  had put where no row is. The trial is not in the flow yet: the repair
  buffers need rows or a keep-out of their own first.

14 ECO on the routed block (R12)
================================

The ECO stage reads the routed database of R11 with its extracted
parasitics (setup -2.260 ns, TNS -51.4 ns, hold -0.048 ns), repairs timing,
legalizes only the new, resized and moved cells, destroys the wires of their
nets and routes them again. Three faults of the stage were found and mended
on this database, each in a run of its own:

* ``repair_timing -setup`` crashed (signal 11 in ``Resizer::stitchTrees``,
  called from ``UnbufferMove``). Buffer removal is now skipped.
* With buffer removal skipped, buffering stopped the repair on ``RSZ-0074``
  (no tree from the global routes, which the session does not hold). Setup
  is now repaired by sizing and pin swaps only, and a repair that stops is
  reported and the stage goes on.
* ``check_placement`` failed on the padding of two tie cells, which had been
  locked while new cells were put beside them. Tie cells are now left free,
  and every cell that moved counts as changed.

Sizing (299 cells up, 65 pin swaps) took setup to -0.238 ns (TNS -0.5 ns),
with the clock gate of list bank 1 the worst endpoint, and 42 hold buffers
took hold to +0.051 ns, on the extracted parasitics of R11. 267 cells were
added, resized or moved, and 605 nets were routed again. The antenna rounds
of the stage are off: in R11 each round took about 50 minutes and made the
routing worse.

After the eight routing passes the stage extracted the block again: setup
-1.067 ns (TNS -6.8 ns), hold +0.046 ns, with 827 routing markers and 34
nets over the antenna rule left (from 2,362 markers and 20 nets). Setup lost
0.83 ns between the repair's estimate and the extracted result, because the
nets that were routed again did not take the paths that the repair assumed.

15 Edge strips kept free during placement (trial T1)
====================================================

The trial of section 13 cut the strip rows for good, and the buffers that
repair and the tree builder put there could not be legalized. In trial T1
(on the netlist and floorplan of commit 0035213, 6 threads, its own build
folder) the rows in the strips end a channel's width east of the macro rows
during global placement only, and are restored afterwards. Two other ways
failed first: soft blockages over the strips made the placement of the ring
group diverge (``GPL-0305``), with the south strip's blockage reaching into
the ring region and also without it. With the rows restored, the tree
builder put a buffer of ``clk`` inside the exclusive ring region
(``clkload80``, legalized at x 2196 um, the region's west edge at 2200 um),
which the legalizer's default reach of 500 sites could not move out
(``DPL-0036``); legalization after the tree and after repair now may move a
cell 1000 um.

Figures, against the same stages of the clean build of commit 0035213 (run
F2), in ns:

====================================  ===============  ===============
Step                                  0035213          T1
====================================  ===============  ===============
Placement, setup (TNS)                -0.949 (-4.0)    -0.479 (-1.4)
Tree, setup / hold                    -0.026 / +0.087  +0.030 / +0.094
Global route, wire length             7.40 m           7.09 m
After routing, setup (TNS) / hold     -7.947 (-148.3)  -3.395 (-362.4)
                                      / -1.283         / -0.317
After repair_design, setup (TNS)      -2.160 (-34.7)   -2.762 (-107.1)
End of stage, setup (TNS) / hold      -1.364 (-15.5)   -0.258 (-0.9)
                                      / -0.116         / +0.005
====================================  ===============  ===============

Both global routes needed congestion passes (27 and 24) to end with no
overflow. The change went into the flow with commit 2c9d57c.

16 Cell padding and routability-driven placement (trial T2)
===========================================================

The detailed router's markers of runs F1 and F2 are met1 and met2 shorts and
spacing faults where the engine and the list banks abut their cells, many
of them against the met1 rails. Trial T2 (on commit 2c9d57c, 6 threads, its
own build folder) gave every cell one free site on each side
(``set_placement_padding -global -left 1 -right 1``, in placement and in
every later legalization) and placed routability-driven.

====================================  ===============  ===============
Step                                  2c9d57c (F3)     T2
====================================  ===============  ===============
Placement, setup (TNS)                -0.479 (-1.4)    -0.656 (-2.5)
Tree, setup / hold                    +0.030 / +0.094  +0.050 / +0.095
Global route, wire length             7.09 m           7.22 m
After routing, setup (TNS)            -3.395 (-362.4)  -2.148 (-1275.7)
End of stage, setup (TNS) / hold      -0.258 (-0.9)    -0.772 (-22.6)
                                      / +0.005         / +0.052
Detailed route, markers after pass 0  119,651          105,604
Detailed route, markers after pass 1  91,689           76,453
====================================  ===============  ===============

The detailed-route figures of T2 come from a probe of two passes at 4
threads on T2's global route (stopped after pass 1); those of 2c9d57c from
the first passes of run F3. Padding took 12 and 17% off the early markers
but cost 0.5 ns of setup at the end of global routing. Not in the flow.

17 Point-cloud pins above the halo model (trial T3)
===================================================

In run F3 one net of ``u_drain``'s gated clock tree was routed at 810 fF for
a half-perimeter of about 450 um (sign-off record F2, section 4). Its loads
stand in the 60 um strip between the halo model and the east core edge,
which carries the halo model's port-1 address pins: the 78 point-cloud pins
were placed at y 898 to 1,055 um, beside the halo model (y 709 to 1,125 um),
and pulled ``u_drain``'s output registers into that strip. Trial T3 (on
commit cc77ca7, 8 threads, its own build folder) puts the east pins between
20 um above the halo model and the top of the central channel; nothing else
changed.

====================================  ===============  ===============
Step                                  2c9d57c (F3)     T3
====================================  ===============  ===============
Placement, setup (TNS) / hold         -0.479 (-1.4)    +0.240 (0.0)
                                      / +0.166         / +0.166
Tree, setup / hold                    +0.030 / +0.094  +0.027 / +0.090
Global route, congestion passes       24               16
Global route, wire length             7.09 m           6.48 m
After routing, setup (TNS) / hold     -3.395 (-362.4)  -1.549 (-23.9)
                                      / -0.317         / -0.126
====================================  ===============  ===============

The stage then stopped inside ``repair_design``: its legalization could not
place the wire buffer ``wire34373`` within the legalizer's default reach
(``DPL-0036``). A second run of the stage, which stops there and writes
the database, found the buffer at (2,478.9, 43.5) um, inside the exclusive
ring region (x 2,200 to 2,744 um, y 11 to 468 um) and in no group: the
legalizer has to move it out by about 280 um across or 425 um up, beyond
its default reach of 500 sites and 100 rows. It is the same cause as the
tree buffer of section 15; here it happens inside ``repair_design``, whose
legalization takes no reach. A third run (T4) made the ring region
inclusive, so that other cells may stand in it: placement, tree and global
route were the same as T3's, and ``repair_design`` stopped on the same
buffer at the same place. The region is therefore not the whole cause,
and the rows at that place exist (the edge-strip rows are cut only west of
x 2,240 um); the cause is still open. The pin change is not in the flow.

18 Port register window, gate copies and scan enable tree (trials T5, T6)
=========================================================================

Run F3 put 326 of the 440 port registers of ``clk`` more than 0.5 ns from
the clock's mean arrival at ss (sign-off, item ``port_skew``). A reading of
its extracted slow corner showed why: the port registers are those of
``u_ingest`` and ``u_drain``, which stand behind the two units' clock gates,
and those gated trees arrived 0.3 to 0.7 ns after the mean, one net of
``u_drain``'s up to 2.7 ns after it (section 17); ``u_ingest``'s gate is a
port register itself, since ``pk_valid`` enables it, and stood about 1.5 ns
before the mean, 2 ns ahead of its own registers. No single move of the
tree can put a gate and a tree behind it both within 0.5 ns of one time.

The trials ran the tree and global-route stages in their own folders, on
the point-cloud pins of T3, at 6 threads:

* T5, on T3's placement: the two gates copied once for each group of at
  most 16 registers within 150 um (86 copies), each copy driving its group
  without a tree; then a port window step, first moving late units to the
  input net of their driver. That moved dozens of copies onto the same
  delay-chain nets, whose delay then grew, and did not converge (worst
  +1.40 ns after 10 passes). Taking out a delay buffer or repeater above a
  late unit instead, where every port unit below stays within the bound,
  converged at +0.384 ns (bound 0.4 ns both ways).
* T6, with ``scan_en`` rebuilt as a tree in placement (timing-driven global
  placement had already put 557 buffers on it; they are removed and 573
  ``buf_8`` in three levels replace them), copies of at most 8 registers
  within 100 um (147 copies), bounds of 0.3 ns after and 0.4 ns before the
  mean, and several removals on one branch in a pass. T6's tree stage was
  run on T6's placement in T5's folder.

====================================  ===============  ===============  ===============
Step                                  F3 (2c9d57c)     T5               T6
====================================  ===============  ===============  ===============
Placement, setup / hold               -0.479 / +0.166  +0.240 / +0.166  +0.160 / +0.165
Tree, setup / hold after repair       +0.030 / +0.094  +0.043 / +0.089  +0.002 / +0.085
Port units at the tree, ss            n/a              -0.33 to +0.38   -0.29 to +0.35
Global route, overflow                0                0                0
Global route, setup (TNS) / hold      -0.258 (-0.9)    -0.227 (-0.5)    -0.311 (-5.8)
                                      / +0.005         / -0.051         / +0.030
Port units at global route, ss        n/a              -0.34 to +0.47   -0.29 to +0.44
====================================  ===============  ===============  ===============

Port unit figures are the earliest and latest clock pin of the units
against the mean register arrival, on estimated parasitics at the tree and
on global-route parasitics after it, late arrival at ss. Sign-off reads
them about 5% smaller (its early arrivals carry the 0.95 derate; run F3 read
8.824 ns where this reading gave 9.265 ns), and on its own extraction. In
T5 ``repair_design`` in global routing stopped on ``DPL-0036`` again, and the
stage's new fallback (legalize with the wider reach, repair again) carried
it through; T6 did not stop. Before repair, the tree stage showed -14 ns of
setup: the copies' enable net, driven by a ``nand4_1``, had gained 72 loads,
which ``repair_design`` buffered. T6's flow is that of commit aa97ed3, which
run F4 builds from a clean checkout.

19 Macro clock pins in the port window (trial T7, tree stage only)
==================================================================

Run F4 put the macros' clock pins 0.945 ns after the registers' mean at ss
(clock report, offset column; F3 0.683 ns). Trial T7 added each macro clock
pin to the window step of section 18 as a unit of its own, on the tree
checkpoint of T6 (before the window step), and read the result on
estimated parasitics at ss: the 14 pins ended 0.05 to 0.54 ns after the
mean, three of them (``u_tile1_slot1`` and ``u_tile2_slot1`` clk1,
``u_halo_model`` clk0) above the 0.3 ns bound, where every delay buffer
above them also feeds early port units. The port units then ended at -0.29
to +0.39 ns, against -0.29 to +0.35 ns in T6. The step did not reach global route and is not in the flow; the
macros want a branch of their own, fed earlier than the registers' leaves.

20 Macro clock pins balanced (trial T8, tree and global route)
==============================================================

A reading of F4's tree (its tree-stage database, estimated parasitics, ss)
showed where the macros' lateness comes from: each macro clock pin hangs
below a chain of five to ten delay buffers that the tree builder put in to
balance it against the register tree. Those chains were sized before the
fixes of the tree stage; the chain in front of the register tree is then
shortened and each pin gains its own buffer, so the pins come out late. The
chains are mostly private to the macros: only their upper ends also feed
registers or clock gates.

T8 runs a step after the port window (``flow/clock_macros.tcl``) on F4's
placement: a delay buffer or repeater whose subtree drives macro clock pins
only is taken out, delay buffers first and the one nearest the pin first,
while the pin ends more than 0.25 ns after the registers' mean and every pin
below stays within 0.25 ns before it (36 buffers); a pin still late then has
its own buffer moved one stage up the tree, one stage a pass (15 moves in
two passes, two buffers left without loads removed). Registers keep their
arrivals but for the load that a moved buffer adds to a tree net.

====================================  ===============  ===============
Step                                  F4 (aa97ed3)     T8
====================================  ===============  ===============
Macro clock pins at the tree, ss      +0.16 to +1.65   -0.105 to +0.219
Port units at the tree, ss            -0.29 to +0.35   -0.29 to +0.35
Tree, setup / hold after repair       +0.002 / +0.085  +0.010 / +0.090
Global route, overflow                0                0
Global route, setup (TNS) / hold      -0.311 (-5.8)    -0.095 (-0.3)
                                      / +0.030         / +0.015
====================================  ===============  ===============

The F4 column of the macro row is read on F4's tree-stage database before
the step, in T8's session (the step's first pass); sign-off put the pins
0.007 to 1.594 ns after the mean on F4's routed block (clock report). The
project's clock report now fails where a macro clock pin stands more than
0.5 ns from the registers' mean in any mode or corner; on F4's layout it
printed ``clock_report: FAIL macro clock pins further than 0.5 ns from the
registers' mean`` with 0.007/1.594 ns at ss, 0.003/0.910 ns at tt and
0.003/0.618 ns at ff. The step is in the flow from commit 1643ef2, which
run F6 builds from a clean checkout; T8 ran it without that commit's other
change (0.1 ns less minimum input delay on the core data inputs in the
flow), at 8 threads.

21 Antenna rounds on the converged routing (trials T9, T10)
===========================================================

Run F6's ECO stage let the detailed router run to convergence (0 markers in
22 passes), but left 349 nets over the antenna rule, since no antenna round
followed. In run R11 two rounds on a routing that still held 1,052 markers
took it to 2,362 markers. T9 asks whether a round is safe on converged
routing: on a copy of F6's repaired database, in a session of its own at 4
threads, one ``repair_antennas`` iteration with a ratio margin of 10, then
``detailed_route`` with up to 25 passes.

==================================  ==================
Figure                              T9 on F6's block
==================================  ==================
Antenna nets before                 349
Diodes inserted                     613
Router markers after its passes     0 in 17 passes (8,984
                                    after the first)
Antenna nets after                  25
Time, 4 threads                     43 min
==================================  ==================

Timing after the round was not read in the trial.

Trial T10 then ran the whole ECO stage with up to two such rounds (ratio
margin 10, one iteration each, each followed by up to 25 router passes) on
F6's routed block, in a checkout of its own at 8 threads; the stage before
the rounds was F6's, figure for figure. The router's passes depend on the
thread count: the first round's first pass left 20,897 markers (T9 at 4
threads: 8,984).

==================================  ==================
Figure                              T10 (ECO stage)
==================================  ==================
Diodes, first and second round      613, 95
Markers after the first round       1 (25 passes)
Markers after the second round      1 (25 passes)
Antenna nets after                  6 (F6: 349)
Setup (TNS) / hold after repair     -0.244 (-2.1)
                                    / +0.049
Stage time                          2 h 8 min (F6:
                                    36 min)
==================================  ==================

Setup and hold are the stage's own, on its extraction after the rounds
(F6's stage: -0.260 ns, +0.049 ns). T10 was stopped after its ECO stage,
before fill and sign-off, for want of time in the session. The rounds are
not in the flow of this record's commit: they wait for a sign-off run on a
whole layout, and the stage time wants a look (the rounds took about 90 of
its minutes).

22 Leaf-driven clock tree (trials T11, T12, T14)
================================================

Run F6 left setup in func at ss 0.670 ns short on list-bank-to-engine paths,
because the launching register's clock arrived 1.76 ns after the capturing
one's: each clock gate had a tree of four or five stages behind it, and the
trunk from the pin in the free part of the south edge took six stages
(three of them repeaters) before the tree's root. Insertion of ``clk`` at ss
was 5.84 to 7.53 ns.

T11 (on F6's placement, 4 threads) replaced the trees behind the gates by
copies of each gate at the centre of groups of at most 10 registers, and
the ungated registers by ``clkbuf_4`` leaf buffers, and dropped the trunk
repeaters. The builder then balanced 1,633 leaf drivers. The mean arrival
at ss fell from 6.49 to 5.03 ns, but the registers spread over 4.6 to
5.9 ns in two bands, and the list banks still had a tree below each gate
copy: the builder's list of nets to skip did not match the copies' net
names, which held brackets.

T12 (from F6's synthesized netlist, 4 to 6 threads) moved ``clk`` into the
south channel between the two middle south macros, gave the leaf nets plain
names, and balanced the clusters of leaf drivers to a fixed target. Straight
from the builder the registers arrived 3.9 to 5.0 ns after the pin at ss,
and after the balance step the table below held on placement estimates.

======================  ================  ================  =====================
Group, ss, estimates    F6 (routed)       T11 (tree)        T12 (tree, balanced)
======================  ================  ================  =====================
All registers of clk    5.84 to 7.53      4.63 to 5.92      3.26 to 3.89
List bank 0             not measured      4.65 to 5.39      3.37 to 3.64
List bank 1             not measured      4.63 to 5.44      3.35 to 3.66
Halo engine             not measured      4.66 to 5.91      3.32 to 3.64
Setup after the tree    +0.010            +0.061            +0.045
Hold after the tree     +0.090            +0.094            +0.095
======================  ================  ================  =====================

T12's global routing then ran for over an hour without an end. With the
spacing rule on all 2,306 clock nets, overflow remained after the 50 passes,
and the router took the rule off one net at a time (``GRT-0273``), each time
with another 50 passes. T14 measured the congestion behind it on T12's tree
with 3 passes: 7,890 overflow without any rule, against 8,103 on F6's tree,
mostly vertical over the halo model and in the east half of the central
channel, so the tree and the read-data buffers add no congestion of their
own. With the rule on the 270 trunk nets only (those that drive only
``clkbuf_16`` tree buffers), global routing converged in 18 passes with no
overflow, which the flow now uses. Setup on the global routes before repair
was -3.060 ns (F6's stage: -1.575 ns), on the corrected wire resistance.

23 ECO stage on sign-off's extraction (trial T13)
=================================================

T13 ran the changed ECO stage up to its detailed routing on F6's routed
block, at 4 threads. Each corner was extracted in 40 s with the kit's rules
and sign-off's cut resistances. On these parasitics the routed block read
-0.928 ns of setup (TNS -48.1 ns), where the old extraction read -0.546 ns
and sign-off -0.670 ns after F6's repair. Electrical repair found 2,271 slew
and 27 capacitance misses at the flow's corners, resized 1,873 cells and
added 187 buffers. Setup repair by sizing and pin swaps ended at -0.058 ns on
the stage's estimate (wire load models for the new nets, ``EST-0027``), and
39 hold buffers took hold to +0.051 ns. In all 2,304 cells were added,
resized or moved and 5,851 nets were to be routed again, against about 600
in F6's stage. The detailed routing of the trial was not run.

24 Buffering in the ECO stage's setup repair (trial T15)
========================================================

The ECO stage repairs setup by sizing and pin swaps only, since in run R12
buffering stopped the repair on ``RSZ-0074`` (the message reads as a missing
tree from the global routes). T15 ran the stage's setup repair with
buffering allowed (buffer removal and gate cloning still skipped, 20 passes)
on F6's routed block and its extraction with the kit's rules, at 2 threads.
It inserted 7 buffers (2 to split loads), resized 343 cells, swapped pins on
74 and ended at -0.517 ns from -0.928 ns, with no ``RSZ-0074``. The stop of
R12 did not repeat with the current tools on this database, so its cause is
not found; R12 ran on R11's database, whose global routes the session did
not hold either. Buffering gained little here, and the stage keeps to sizing
and pin swaps after its electrical repair, which T13 showed to take setup
much further on the same block.

25 Setup lost in the antenna repair of global routing (trial T17)
=================================================================

F8's global routing stage ended at -1.658 ns of setup (TNS -10.5 ns), where
its timing repair had reached -0.042 ns. The worst path, from
``u_ingest.insert_pending[1]`` to ``u_regs.drop_count[20]``, crosses one net
(``net35826``, from the repair buffer ``wire35919`` to ``place21390``) of
0.659 pF for 1,070 um between its pins, with a slew of 1.55 ns and 2.06 ns
of wire delay:

.. code-block:: text

   0.659    1.552    0.852    5.768 ^ wire35919/X (sky130_fd_sc_hd__clkbuf_8)
   0.007    0.117    2.055    7.823 ^ place21390/X (sky130_fd_sc_hd__buf_4)

Its route guides run west from the driver at (1143, 1004) to x = 500, south
to y = 600 and then east to the load at (1896, 688), mostly on met1 and met2,
with 22 diodes at the load. T17 ran F8's stage again from F8's tree database
at 3 threads, with the timing printed and the database written after the
repair's incremental reroute. It reproduced F8's figures exactly and showed
the loss to come after that point:

=======================================  =================  ===============
Point of the stage (T17, as F8)          Setup WNS / TNS    Hold
=======================================  =================  ===============
After global routing                     -2.232 / -938.3    +0.058
After electrical repair                  -1.958 / -656.5    +0.044
After timing repair and its reroute      -0.127 / -0.129    +0.065
After antenna repair (5 rounds)          -1.658 / -10.5     +0.080
=======================================  =================  ===============

Before the antenna repair the same net ran from the driver south and then
east along y = 700, close to its pins. The repair inserted 1,036 jumpers
and 11,311 diodes and routed the changed nets again in a block that was
already full, and some critical nets took long detours. Three antenna
variants were then run, at 1 thread each, on the repaired database after a
fresh global route (which itself read -1.394 ns, so the order of nets alone
moves the worst slack by more than a nanosecond):

=========================================  ===============  ========  ===================
Antenna repair after a fresh route         Setup WNS/TNS    Diodes    Nets left
=========================================  ===============  ========  ===================
Jumpers and diodes, margin 30% (flow)      -0.636 / -2.0    16,935    3
Diodes only, margin 30%                    -2.046 / -16.7   17,098    136 (stopped on
                                                                      DPL-0036)
Jumpers and diodes, margin 10%             -0.629 / -4.5    8,277     not read (run
                                                                      stopped)
=========================================  ===============  ========  ===================

Setting ``-critical_nets_percentage 10`` on the first global route changed
nothing (the same -2.232 ns and the same routes), and why was not
investigated further. The variants show no antenna setting that keeps
the critical nets short, and the slack at the end of the stage depends on
which nets the last reroute moves. The flow keeps its antenna repair, and
the ECO stage after the detailed route repairs such nets on extracted
parasitics: its electrical repair buffers a net like ``net35826``, whose
slew is three times the limit. The cause behind the detours is the
congestion of the central channel, which section 22 measured.
