.. ==========================================================================
.. S1_list_depth.rst
.. First synthesis and list depth
.. ==========================================================================

===================================
S1 First synthesis and list depth
===================================

1 Result
========

The first synthesis of the whole block, with the flow's Yosys script at the
slow corner, gave the cell counts below. Buffers are included.

==============  =======  ======================================
LIST_DEPTH      Cells    Note
==============  =======  ======================================
96              51,254   planned depth
64              38,959   lowest depth allowed
==============  =======  ======================================

A list entry costs about 167 cells a bank, against the plan's 105. The flow
excludes enable flip-flops, so every entry bit carries its own hold
multiplexer, and the mapping turned those multiplexers into NAND trees.
Writing the entry comparator as plain gates and the entry multiplexer as a
one-hot AND-OR took one bank from 22,814 to 17,453 cells at depth 96.

2 Decision
==========

The depth nearest 36,000 cells within 64 to 128 is 64, which was set as the
default of ``LIST_DEPTH``. At 64 a full list with full walks costs 64 x 55 =
3,520 cycles a tile, and the sustained workload measured 3,526 cycles between
output tiles against the 13,000-cycle budget.

The later synthesis script of run P1, which balances logic before mapping,
gives 43,905 cells at depth 64 (40,548 without buffers and ties) and 58,151
at 96. Depth 64 stays the nearest to the plan.
