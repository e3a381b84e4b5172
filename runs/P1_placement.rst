.. ==========================================================================
.. P1_placement.rst
.. First placements of the whole block
.. ==========================================================================

=====================================
P1 First placements of the block
=====================================

1 First placement
=================

The first placement at ``LIST_DEPTH`` 64 missed setup by 2.80 ns at the slow
corner, with 1,871 ns of total negative slack. Nearly every failing endpoint
was in the candidate list. The first-live select of a bank had been mapped by
an ABC script that only maps, which turned the prefix ORs over the live bits
into one chain of about 30 NAND and NOR levels.

The synthesis script now balances the logic before mapping. That costs 13%
more cells and 5% more area, and removed the chain.

2 Other findings
================

* ``scan_en`` and ``test_mode`` were left unbuffered (131 ns slew) because case
  analysis made them constant in the flow. The flow now leaves both free, and
  the sign-off modes still hold them.
* Chain ends on the long wires to the south pin group broke the slew limit.
  ``repair_design`` now runs with an 800 um maximum wire length.
* ``scan_en`` launched on ``ring_clk`` met the 13.333 ns crossing bound in
  shift mode. The crossing bounds now apply in ``func`` only, and shift mode
  times the two clocks as one 50 ns tester clock.

3 Placed result (P2)
====================

The placed block of P2 has 54,020 standard cells (13,375 buffers) and 39,547 taps,
with 452,788 um2 of cell area and 50% utilization including the macros. The
worst setup paths at the slow corner are listed below.

==================================================================  ========
Path                                                                Slack
==================================================================  ========
Bank 0 live bit through the first-live select to a bank 1 live bit  +1.71 ns
``pk_valid`` to the ingest skid count                               +1.79 ns
Engine port-1 address                                               +1.95 ns
``pk_ready``                                                        +1.98 ns
``pc_ready`` to the drain skid buffer                               +1.98 ns
U-stage range match (other U and W registers above 3.4 ns)          +2.91 ns
==================================================================  ========

Hold at ff_n40C_1v95 is +0.165 ns. In shift mode setup is +4.5 ns and hold
+0.149 ns. The U stage keeps the 2 ns that the changed revision needs.

4 Ring region (P3)
==================

In P2 the ring node was placed at the west of the south area, beside the core
registers, not in the free south-east part that the floorplan reserves for it
(review finding DR-12). A region constraint had no effect there. The ring
clock domain (154 registers, 389 cells of their own fan-in logic) and the 13
port buffers of the south pin group now join an exclusive region from 20 um
east of the south row to the core's east edge. Repair buffers that land in
the region join it before legalization.

The figures before and after are listed below. The worst path moved to
``u_buffer_ctrl.engine_bank`` into the engine's port-1 address, through repair
buffers, which is a shift of the whole placement and not a ring path.

==================================================  ========  ========
Figure                                              P2        P3
==================================================  ========  ========
Ring registers in the region                        0 of 154  154 of 154
Setup WNS at ss, ``clk``                            +1.711    +1.001
Setup WNS at ss, ``ring_clk``                       +22.987   +26.012
Hold at ff, ``clk``                                 +0.165    +0.160
U-stage worst setup slack                           +2.912    +2.897
Engine density, 100 um windows, max                 52.7%     52.5%
Engine density, 50 um windows, max                  60.1%     64.6%
Ring node density, 100 um windows, max              n/a       25.7%
==================================================  ========  ========

The specification measures the density provision in 100 um windows. In 50 um
windows the bins on the halo model's top edge read above 60%, about 13% of
their free area being repair buffers that are only legalized. A trial at a
target density of 0.45 brought them to 59.1%, but cost 0.6 ns of setup and
took the U stage to +0.59 ns, below the 2 ns provision, so it was not kept.

5 Register names (P4)
=====================

The RTL comparison of sign-off could not pair about 1,700 registers, because
synthesis widened the words of the register arrays that the RTL reader takes
as memories, and list-entry flops lost their element index. Synthesis now
maps the arrays before anything else. The comparison then passes on the
synthesized netlist, and the netlist has 1.6% fewer cells (43,230). Placed
again in a clean clone by the CI run, the block gave the figures below.

==================================================  ========
Figure                                              P4
==================================================  ========
Die                                                 2754.32 x 1836.21 um
Starting utilization                                46.06%
Setup WNS at ss, ideal clocks                       +0.752 ns
Hold WNS at ff                                      +0.165 ns
Scan flops, chains 0 to 6 and 7                     5,508, 764 to 765 and 154
Engine density, 100 um windows, max                 59.6%
Ring node density, 100 um windows, max              27.3%
==================================================  ========

The engine's densest window now stands at 59.6%, close to the 60% provision.

6 Open
======

* ``scan_en`` is a chain of 30 buffers (15.7 ns) because it is unclocked in the
  flow. Shift mode still meets timing.
* ``u_halo_model.u_macro/dout0[2]`` carried 30 fF against the SRAM's 27.6 fF
  limit in P2, and not in P3.
* P3 has two slew misses of 0.53 ns against 0.50 ns on a 424 um wire over
  ``u_tile1_slot0``.
* The wire R and C per layer come from the platform's correlation and were not
  compared with the kit's extraction rules.
