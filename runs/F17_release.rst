.. ==========================================================================
.. F17_release.rst
.. Clean run of release 1.0 (F16, F17)
.. ==========================================================================

=========================================
F17 Clean run of release 1.0 (F16, F17)
=========================================

Run F17 is ``make signoff`` from a clean clone of 873523c at 8 threads,
uninterrupted, followed by ``signoff run signoff/bsu.toml --release`` and
``signoff run signoff/bsu_eco.toml --release`` on its layouts. It is the
run of release 1.0. Figures are sign-off's unless a line names a stage's
log.

1 Runs
======

Run F16 was the same command on a clean clone of 1684206. It was stopped
in the base revision's ECO stage, 45 min in, once the testbench phases of
873523c were ready, so that the release run would carry them. F16 left no
result.

=====  =========  ==================================================================
Run    Commit     What ran
=====  =========  ==================================================================
F16    1684206    make signoff from a clean clone; stopped in the base ECO stage
F17    873523c    make signoff from a clean clone at 8 threads, not stopped, then
                  both --release runs in the same clone
=====  =========  ==================================================================

873523c differs from 1684206 in the testbench (``tb/bsu_tb.sv``,
``eco/tb.patch``) and the verification plan only: the ``list_order``,
``removal_frames`` and test-mode reset phases of the verification plan,
section 2. No flow step reads those files, so the layouts are those of run
F15.

2 Base revision
===============

The base revision took 1 h 03 min from synthesis to its GDS. Its final
database and DEF equal run F15's byte for byte (and so F14's and F12's).

.. code-block:: text

   SIGNOFF PASS bsu: 29 passed; not applicable: lock, frozen, levels, faults, record
   SCAN SHIFT PASS
   XCHECK PASS
   clock_report: PASS
   flow_timing: PASS
   check_floorplan: all targets met
   check_density: every unit within 60%
   handoff: ss_100C_1v60, extracted parasitics, setup wns 0.409 ns, hold wns 0.391 ns
   handoff: tt_025C_1v80, extracted parasitics, setup wns 2.298 ns, hold wns 0.120 ns
   handoff: ff_n40C_1v95, extracted parasitics, setup wns 2.973 ns, hold wns 0.049 ns

The new phases ran in sign-off's bench (16 of 16), gate-level runs (24 of
24), coverage (574 of 576 lines, 99.65%; 294 of 297 branches, 98.99%) and
mutants (29 of 30 and 19 of 20, as in F15). Lock is not applicable in a
clone, which has no locked copy beside it; ``signoff lock`` in the
repository gave LOCK PASS.

``signoff run signoff/bsu.toml --release`` on F17's layout, at 6 threads
beside the changed revision's steps, took 18 min 37 s and gave **SIGNOFF
PASS bsu: 30 passed** (not applicable: lock, frozen, levels, faults).

3 Changed revision
==================

The changed revision's steps took 38 min from the patch to the GDS (patch
and ECO stage 4 min, route 11 min, the two repair passes with their
extractions 22 min). Its routed and final databases equal run F15's byte
for byte, so every layout figure of run record E15, section 6, holds for
F17.

.. code-block:: text

   eco_stage: 225 cells added, 0 resized, 0 moved, 3 removed, 2311 nets routed again
   eco_route: 0 routing violations, 5 antenna violations, 2 antenna rounds
   eco_fix: 54 buffers on base nets, 38 new nets repaired, 39 nets left over the limits
   SIGNOFF OPEN bsu_eco (not signed off): 29 passed; open: electrical; not applicable: lock, levels, faults, record
   eco_check: chains 0 to 7 were 764 765 765 765 765 765 765 154, are 770 770 770 769 769 769 769 154 (5540 scan flops)
   eco_check: PASS
   eco_check rejects the damaged database
   SCAN SHIFT PASS
   handoff: ss_100C_1v60, extracted parasitics, setup wns 0.201 ns, hold wns 0.357 ns
   handoff: tt_025C_1v80, extracted parasitics, setup wns 2.305 ns, hold wns 0.098 ns
   handoff: ff_n40C_1v95, extracted parasitics, setup wns 2.976 ns, hold wns 0.038 ns
   signoff: 14 passed, 0 failed

The following table gives the changed revision's sign-off figures of F17.

=====================================  ===================================
Figure (changed revision, F17)         Value
=====================================  ===================================
Setup func ss / tt / ff                +0.201 / +2.268 / +2.950 ns
Hold ss / tt / ff                      +0.357 / +0.098 / +0.038 ns
Slew pins over ss / tt / ff            147 / 24 / 10 (open rows)
Capacitance pins over ss               1, 147 fF against 102.5 fF (open
                                       row)
Cells added / resized / moved          396 / 0 / 1, 3 removed (397 of
                                       400, goal passes)
Bench, gate-level runs                 16 of 16, 24 of 24
Mutants                                29 of 30, 19 of 20
Coverage                               577 of 579 lines, 296 of 299
                                       branches
Equivalence                            equiv 6 of 6, rtl 7 of 7 (14 of
                                       5,576 registers on random cycles),
                                       frozen 8 of 8
=====================================  ===================================

``signoff run signoff/bsu_eco.toml --release`` on F17's changed layout, at
8 threads once the make run had ended, gave **SIGNOFF FAIL bsu_eco: 30 passed; failed: electrical** (not applicable: lock, levels, faults), in 19 min 03 s.

4 Not run or not met
====================

* ``bsu_eco`` misses the slew limit on 147 pins at ss, 24 at tt and 10 at
  ff and the capacitance limit on one pin at ss, as in F15. Its two rows in
  ``signoff/pending`` stand, so ``--release`` fails on the electrical check
  alone. The causes and the three attempts are in run record E15.
* The early run of the changed revision (``make eco-early``) was run again
  on 873523c with sign-off 1.6d and keeps its ``tool:`` row: the two scan
  false paths fail as matching no path on the unstitched netlist.
