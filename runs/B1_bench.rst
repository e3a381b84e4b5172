.. ==========================================================================
.. B1_bench.rst
.. Testbench and mutant runs on the RTL
.. ==========================================================================

=================================
B1 Testbench and mutant runs
=================================

1 Testbench
===========

The first run of the twelve testbench runs failed every run at its
``REMOVE_COUNT`` check, while every output word matched. The register read
more removals than the expected words hold (sticky case 5 against 4, frame
case 1661 against 837). The top passed the engine's two-bit kill mask to the
counter, which added it as a number, so a slot-1 removal counted two. The top
now adds the two bits. After the fix, ``signoff run --only
lock,design,bench`` passed 16 of 16 items in 27 s, with
``bench_tile_cycles`` = 3,526 (commit 28a29c0).

2 Mutants
=========

The first mutant run (commit 28a29c0) passed the bars with seven survivors:
two kill-compare bits of the list, a framing-error abandon, a tile-start
mismatch, a pending-insertion term, the drain's capture-buffer load and the
core side's view of the ring reset. The ``kill_compare`` and ``framing``
cases and a ``pc_ready`` hold at each tile's end were added. The second run
(commit c355d3e) caught the figures below.

=================  ========  ========  =====
Draw               Caught    Of        Bar
=================  ========  ========  =====
All modules        29        30        26
Control logic      19        20        14
=================  ========  ========  =====

The two survivors and their reasons are listed in the verification document,
section 5.
