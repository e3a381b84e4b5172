.. ==========================================================================
.. E2_eco_patch.rst
.. Written and cut patch of bsu_eco on the base block
.. ==========================================================================

=============================================
E2 Written and cut patch on the base database
=============================================

1 Method
========

The stage ran on run F6's final database (as E1) at 4 threads, with the
changed revision's RTL synthesized by the flow's script as in E1.

Three changes take the patch from E1's 3,262 cells to 336.

* Written logic. ``eco/eco_logic.sv`` holds the width rule as the difference
  to the base netlist: each changed register takes its own old D net and
  the new registers (``write_data0[1]`` becomes the old D net AND
  ``u_width_match[0]``, ``kill_valid`` likewise, amplitude bit 0 an OR with
  ``u_floor``, the read-back an OR of the window register into the old D net
  of ``bundle_rdata``). The floor and width compares read the D nets of
  ``u_scale`` and ``u_word``, so no multiplier gate is copied.
  ``eco/eco_logic_ports.txt`` names the netlist object on each port.
  Endpoints that the written logic leaves out (the tile records, the
  port-1 capture registers, ``din0[0]`` and the attenuated bit as read) are
  still copied from the changed netlist.
* Cuts. ``eco/eco_patch.py`` simulates the changed netlist, the start
  database's netlist and the patch on 4,096 patterns, and a patch net whose
  values equal (or complement) a net of the database is taken from that net
  once Yosys's SAT proves the two cones equal. Bits of the removal
  threshold's buffer select, the load enables of the tile records and the
  read tracking of the port-1 capture registers come from the base this way.
* Mapping. What is left is mapped for area, except the logic behind the
  D nets of ``u_scale``, which ABC maps for delay. Cutting and mapping repeat
  while the patch gets smaller.

Before any of this, every endpoint of the patch is compared with the changed
netlist in simulation, and again after mapping; the stage stops on a
difference. The netlist of bsu_eco reads the missing buffer 3 of the record
selects as buffer 2, and the written logic does the same, since sign-off
compares against that netlist.

The stage's repair now reaches only the nets of the new cells: every other
net is held with dont-touch. Setup is repaired by sizing new cells alone, and
``repair_design`` is left out, since with the held nets it had not finished
its first pass after 13 minutes.

2 Result
========

=======================================  =========================================
Figure                                   E2 on the base database
=======================================  =========================================
Gates of the patch                       299 (587 written and 193 copied before
                                         cuts; 39, 9 and 3 cuts in three rounds,
                                         of 764, 128 and 114 proofs)
Flops added                              36
Gates by cone                            ``u_floor`` with the width match, window
                                         select and threshold test 214,
                                         ``cand_width`` 18, tile records 15,
                                         ``cfg_width_window`` 14, read-back 8,
                                         port-1 capture bit 0 8,
                                         ``write_data`` 8, ``u_word[*][0]`` 6,
                                         ``din0[0]`` 6, ``kill_valid`` 2
cells added / resized / moved            336 / 0 / 0 against 400 (one hold
                                         buffer), 3 dead cells removed
Equivalence, sign-off ``equiv``          6 of 6 items pass (40 s)
Frozen check (``[frozen]``)              8 of 8 items pass (91 s), 36 clock tree
                                         changes allowed
``eco/eco_check.tcl``                    passes; fails on the damaged copy with
                                         the moved macro and the flop on its own
                                         clock net
Scan chains 0 to 6                       770 each (764 to 765 before), chain 7
                                         154
Placement                                legal; new cells within 16.5 um of
                                         their start (median 3.9 um)
Incremental global route of the patch    533 nets, overflow on 1,403 edges
                                         (at most 3 a layer and edge); the repair
                                         route 3
Stage time                               eco_patch.py about 80 s, stage 3 min 40 s
=======================================  =========================================

Sign-off's ``equiv`` and ``frozen`` checks ran on the global-routed database
(``groute.odb``) through a copy of ``signoff/bsu_eco.toml`` whose ``odb``
names it, since no routed database was made; ``eco_check.tcl`` and
``eco_damage.tcl`` ran on it by hand. ``make eco-check``, ``make
eco-check-fails`` and the sign-off run on ``final.odb`` were not run.

The detailed route (``make eco-route``) was stopped after 82 minutes in its
13th pass, when it could no longer reach the antenna rounds, the finishing
stage and the GDS within the run's time. Its markers by pass: 13,813, 6,753,
6,298, 4,439, 3,645, 2,932, 2,442, 2,237, 1,896, 1,504, 797, 535, 426.

Setup misses at the slow corner on placement estimates: ``u_floor`` -4.03 ns,
``u_width_match`` -2.29 ns. The floor compare sits behind the scale's
multiplier, whose D nets at ``u_scale`` have 1.33 ns left in the start
database, and the ``u_scale`` registers (x 1,317 to 1,985 um) lie up to 600 um
from the ``u_word`` registers (x 835 to 1,376 um), whose D nets the compare
also reads. The width path runs from ``engine_buffer`` through the window
select and two 7-bit compares in minimum-size cells on wires of up to 0.08 pF,
since no electrical repair ran. Hold misses on the scan inputs of three new
port-1 capture flops (-0.051, -0.037 and -0.015 ns on placement estimates);
the hold repair on global-route parasitics inserted one buffer.

3 Next
======

* The overflow of the incremental route is not explained. It reroutes the
  ten clock leaves and twenty scan-enable nets that the new flops join, and
  the router reported the same resources (1,375,434) with the flow's layer
  adjustments and without them.
* The floor and width paths need buffering and sizing that the held repair
  does not give, and placement closer to the scale's sources.
* The detailed route of the patch starts from 13,813 markers, against 2,891
  in F6's ECO stage, which points at the same congestion as the overflow.

4 Trial E3 on the same block
============================

E3 ran the stage again on F6's block at 6 threads and found why the patch's
incremental route overflowed. The stage destroyed the wires of the changed
nets itself before ``global_route -end_incremental``, and the router, which
destroys each changed net's wire at that point and only then releases its
tracks, released nothing, so the old wires of the 174 existing nets that
the patch changes stayed on the grid as blockages under their new routes.
With the router left to destroy them, 10,820 tracks came back and the
overflow fell from 1,403 edges to 874 (met2 from 734 to 443). The 874 left
are real crowding of the central channel between ``u_scale`` and
``u_word`` (x 1,000 to 1,700 um, y 800 to 1,000 um), where the base block's
own guides already fill 93 to 97% of the tracks. With ``-end_incremental``,
``-congestion_report_file`` wrote its report to a file named with the
control character 0x05 in the working folder, so the stage now writes the
report from the router's markers.

The patch's repair now runs on placement estimates, may buffer and size the
nets that new cells alone drive and load, and may put hold buffers on the
scan nets of the new flops; the new cells are sized once more on the global
routes. The table below gives the figures.

=======================================  ==================  ==================
Figure                                   E2                  E3
=======================================  ==================  ==================
Cells added / resized / moved            336 / 0 / 0         350 / 0 / 0
``u_floor``, placement estimates         -4.03 ns            -1.80 ns
``u_width_match``, placement estimates   -2.29 ns            +0.004 ns
Setup WNS on global routes               -34.04 ns           -25.22 ns
Hold WNS on global routes                -0.587 ns           -0.342 ns
Overflowed edges                         1,403               874
First detailed-route pass, markers       13,813              15,274
Sign-off ``equiv`` / ``frozen``          6 of 6 / 8 of 8     6 of 6 / 8 of 8
=======================================  ==================  ==================

Two nets of the floor path take 3.1 and 3.3 mm of route for pin boxes of
148 and 185 um, round the full channel, and carry about 28 ns of the path
on global routes. ``repair_design`` on the patch's nets reached -1.82 ns on
estimates but added 74 buffers (423 cells, over the 400 allowed), so it is
left out, and 108 outputs of new cells miss the 0.5 ns slew limit, the six
SRAM ``din0[0]`` pins worst at up to 6.3 ns. The detailed route was stopped
in its second pass. 294 of the 299 new gates sit under met1 wires of routed
nets that the patch does not touch, which may block their pin access; this
was not checked against the marker positions. ``eco-check``, the finishing
stage, GDS and sign-off on a final database were not run.

The base revision's own ECO stage (``flow/eco.tcl``) also destroys the
wires of its changed nets before ``-end_incremental``, so it has the same
fault; it is not yet changed.

5 The stage on F8's block (run E4)
==================================

``make signoff`` in run F8's clone went on, after the base revision's steps,
to the changed revision's stage on F8's final database, with the stage of
592eca8. The patch came out at 303 gates and 36 registers for the same 52
endpoints, so it does not depend on the base database's repair cells. The
figures are below.

=======================================  =========================================
Figure                                   E4 on F8's block
=======================================  =========================================
Cells added / resized / moved            354 / 0 / 0, 3 dead cells removed
New cells from their start               within 27.3 um (median 4.4 um)
Setup, patch's own nets, estimates       -0.921 ns after the repair
Setup on global routes, after sizing     -4.926 ns (TNS -12.5 ns)
Hold on global routes                    -0.155 ns
Overflow of the patch's route            2,271 (sum over layers), then 274 and
                                         5 after the repair's routes
Detailed route                           22,188, 12,747, 12,057, 10,325, 8,850,
                                         8,277 and 7,858 markers in the first
                                         seven passes, when the session ended
=======================================  =========================================

The floor path is about 20 ns better than on F6's block, but it still
misses, and the detailed route starts from more markers than E3's. Neither
the route's end, nor sign-off of the changed revision, ran.

6 Existing nets planned again with the patch (run E5)
======================================================

E4's overflow sits in the gcells of the new cells, where the routes of the
base revision leave no track (``capacity:0 usage:1`` in the congestion
markers around x 1,580 to 1,690 um, y 1,020 to 1,130 um), so the router took
patch nets round the engine. Run E5, on F8's final database at 4 threads,
gives the router those tracks back. The existing signal nets whose guides
cross a gcell that holds a changed cell are planned again with the patch.
Nets on the block's pins, clock nets and nets on the SRAMs keep their wires.
The incremental router plans a net again only when its pins differ from
those it read at ``-start_incremental``, so one pin of each such net comes
off before that command and goes back after it. A pin taken off and put back
inside the incremental window left the net with no wire in one trial (17,902
nets unrouted while the overflow read 0). The repair on placement estimates
now runs before any routing, which saves one incremental round.

The trials below were judged at global route, with met1 to met4 open unless
noted.

===================================  ======  ========  =======  =================
Existing nets planned again          Gcells  Overflow  Patch    Setup / hold on
                                                       wire um  routes (ns)
===================================  ======  ========  =======  =================
None (E4)                            n/a     2,271     271,515  -40.56 / -0.130
Gcells with two changed cells: 736   37      8         170,768  -8.03 / -0.27
3 x 3 windows, three cells: 2,343    337     5         135,348  -3.41 / -0.11
Gcell of each changed cell: 4,063    315     0         n/a      -3.36 / -0.07
Gcells under changed cells: 5,430    628     0         125,382  -3.24 / -0.05
As chosen, met2 to met4 only         315     0         n/a      -2.38 / +0.04
===================================  ======  ========  =======  =================

With met1 open to the nets planned again, the detailed router's first pass
left 99,653 markers, 43,656 of them met1 shorts, so those nets are kept on
met2 to met4 (a53e6ff). After sizing on the routes the stage read setup
+0.012 ns and hold +0.040 ns, with 354 cells added and 4,599 nets routed
again. A session that reads the stored guides reads -3.5 ns on the same
database, all of it on ``u_halo_engine.scale[12]``, where a held ``nand2_1``
of the base drives 0.123 pF to new cells about 280 um away, so the stage's
own figure may be optimistic. Extraction after the detailed route decides
it.

The detailed route at 4 threads is slow, since 4,599 nets start with no
wire in the fullest part of the block.

=====  =======  ===========
Pass   Markers  Time (min)
=====  =======  ===========
0      79,453   19
1      38,234   12
2      33,348   10
3      27,544   27
4      22,702   25
=====  =======  ===========

The route was stopped after pass 4 to keep the session's runs in bounds, so
whether it converges is not shown. Of the 22,702 markers, 8,673 are met1
and 8,043 met2 shorts. The antenna rounds, extraction, finishing stage and
sign-off of the changed revision did not run. Trial E7 tried a smaller set on met2 to met4: only the gcells of changed
cells whose 3 x 3 window holds three changed cells (137 gcells, 1,531
existing nets). The patch's route then overflowed on 3,805 edges, and the
stage ended at -1.637 ns of setup and -0.270 ns of hold on its routes, so
the set of E5 stays. Its detailed route was not run.
