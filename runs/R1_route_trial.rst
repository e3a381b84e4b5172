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

5 Next
======

The read-data path decides the routing. The next trial routes the captured
read data around the macros through the side channels, widened as needed,
or turns the port-1 edge towards the central channel and checks the
port-0 pins against the strips instead. It is judged at global routing
before any detailed route.
