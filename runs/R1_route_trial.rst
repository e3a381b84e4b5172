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

4 Next
======

The cause lies in the macros' vertical positions against the global-routing
grid. The next run moves the up-facing macro edges in the floorplan script
and judges the result at global routing.

A separate run that allowed the congestion reached the end of global routing
with setup at -1.543 ns and hold at -0.389 ns, and 6,434 slew misses because
``repair_design`` was left out on routed parasitics. It is not a stage result
and decided nothing beyond the above.
