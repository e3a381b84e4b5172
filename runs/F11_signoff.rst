.. ==========================================================================
.. F11_signoff.rst
.. Clean run F11 with the scan chains in band order and the ring-region tree
.. ==========================================================================

==========================================================================
F11 Clean run with the scan chains in band order and the ring-region tree
==========================================================================

1 Scan chain order: the cause of most slew misses
=================================================

F9's slew misses at ss were read again from the flow's own extraction, on
the ECO stage's database before its antenna round and after it, with
``report_check_types -max_slew -violators`` at the slow corner. The counts
match sign-off's (1,159 pins on F9's final layout).

==========================  =================  ===================
Pins over 0.5 ns at ss      Before the round   After it (F9 final)
==========================  =================  ===================
Antenna diode pins          953                835
Scan data inputs (SCD)      102                89
SRAM and tile pins          7                  11
Other                       230                224
Total                       1,292              1,159
==========================  =================  ===================

The 1,159 pins lie on 264 nets. 70 of them are repair buffers (``wire*``,
``load_slew*``, ``rebuffer*``, mostly ``clkbuf_16``) that drive one scan
data input about 380 um away with up to 22 diodes, and about 130 are
register outputs that drive their functional loads and the next register's
SCD 300 to 360 um away. The ECO stage's ``repair_design`` found 822 nets but
could not mend these: it sizes and buffers on Steiner estimates, and the
drivers were already the largest buffers.

The nets are long because of the stitch, not the layout. Traced through
buffers on F9's placement, the 5,500 hops between consecutive registers of
the eight chains came to 1.42 m of wire (the block has about 6.2 m in
all), with a median hop of 218 um and 3,657 hops over 100 um. The stitch
(``flow/scan_stitch.tcl``) meant to snake each strip band by band, but it
sorted by band first and then by the position along the band, so the
second sort decided the order: each chain ran by x alone, and every hop
went between far bands, up and down the whole strip. Sorted along the band
first and stably by band after it (1a70c6b), F9's placement gives 0.134 m
(median 19.6 um, 62 hops over 100 um, longest 731 um), and F10's placement
0.134 m (median 19.8 um, 67 over 100 um, longest 565 um). The stitch now
prints these figures in the placement log.

The fault also explains the earlier reading of these misses as scan and
reset trees detoured round the central channel (F8, section 9): about
1.3 m of scan wire crossed that channel, with the antenna diodes that its
length called for, so it took tracks from every other net there.

2 Clock-pin slew in the ring region (trial T23)
===============================================

The two clock pins over 150 ps at tt on F8b and F9 are registers of
``u_tile2_slot1``'s port-1 read data, which belong to the ring group and
stand inside the exclusive ring region. Their leaf buffer ``clk_leaf_205``
was created at the centre of its registers, inside the region, and the
legalizer moved it out to the region's west edge, 345 um away, since clock
buffers join no group. Trials on F9's placement, tree step only, at 4
threads, with the worst register clock pin at ss on placement estimates:

=================================================  ==========  =======  =======
Tree step                                          Worst pin   Setup    Hold
                                                   (ns, ss)    (ns)     (ns)
=================================================  ==========  =======  =======
F9 as run                                          0.266       -0.003   +0.095
T23a: lone far load, buffer moved halfway to it    0.263       -0.003   +0.095
T23c: clock buffers over the limit sized up        0.261       -0.003   +0.095
T23d: drivers join the ring group after the tree   0.199       -0.003   +0.095
T23e: drivers join the ring group when made        0.157       +0.044   +0.098
=================================================  ==========  =======  =======

In T23a the legalizer put the moved buffer back on the region's edge. In
T23e the leaf buffer stands beside its registers (x 2,542.88 um against
2,197.42 um in F9), and nothing is split or sized up. The change (ed2d854)
joins every clock driver whose clock pins all belong to the ring group to
that group, at creation and after the builder, and keeps the sizing of
T23c for a buffer still over the limit once legalized.

3 Runs stopped for these changes
================================

* F10, ``make signoff`` from a clean clone of 9651226, was stopped in
  placement when the stitch fault was found, and started again from
  1a70c6b. That second F10 reached global routing (placement setup
  +0.111 ns, tree +0.045 ns and hold +0.096 ns) and was stopped there for
  the tree change.
* E8, the changed revision's detailed route on F9's block (the stage of
  a53e6ff, 4,583 nets planned again), was stopped after its first pass
  (83,578 markers, 7 threads), since the base layout changes with the
  stitch.
* The early run of the changed revision (``make eco-early``) was tried
  again with sign-off 1.6d: the two scan false paths of the func mode still
  match no path on the unstitched netlist, so its ``tool:`` row stays.

4 Run F11
=========

F11 is ``make signoff`` in a clean clone of ed2d854 at 8 threads. Its
synthesis, floorplan, power grid and placement were taken from F10's clone
(1a70c6b), whose inputs to those stages are the same files by content; the
stamps of the flow therefore left them as they were, and F11 built the
tree and every later stage itself.
