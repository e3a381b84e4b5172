.. ==========================================================================
.. F19_signoff.rst
.. New layout of both revisions for the reset scheme of the port registers
.. (F18, X1, F19)
.. ==========================================================================

==============================================================================
F19 New layout of both revisions with the port registers' reset (F18, X1, F19)
==============================================================================

The port registers now take each reset one edge before the logic behind
them (block specification, section 10.1), so the RTL of both revisions
changed and both were laid out again by a new run of the flow. This record
gives the runs, the faults that the new layout showed in the flow, and the
figures. Figures are sign-off's unless a line names a stage's log.

1 Runs
======

=====  =========  ==========================================================
Run    Commit     What ran
=====  =========  ==========================================================
P18    c73c0c2    make signoff from a clean clone, stopped in the clock tree
                  once the testbench of ce152be was ready; its placed
                  database served the scan checks below
F18    cb59d9c    make signoff from a clean clone at 8 threads; stopped
                  after the base revision's sign-off run, which failed
X1     abf3182    trial: F18's databases up to detailed routing, then the
                  ECO stage with a setup margin of 0.45 ns and the clock-copy
                  rule of 415305d, finishing stage and sign-off at 4 threads
                  (stopped after 14 checks)
F19    abf3182    make signoff from a clean clone at 8 threads; 6d0f4c8 was
                  pulled into the clone during detailed routing, before the
                  ECO stage began
=====  =========  ==========================================================

6d0f4c8 differs from abf3182 in ``flow/eco.tcl`` and ``flow/eco_slew.tcl``
only, which no stage before the ECO stage reads; the ECO stage's input stamp
in F19 holds the hashes of 6d0f4c8's files. Synthesis, placement, the tree,
global and detailed routing of F19 repeat F18's (placement -0.441 ns, tree
+0.072 ns, global route -0.006 ns, detailed route 5 markers and 100 antenna
nets, the same in both logs).

2 Base revision, faults found on the way
========================================

2.1 Outline and power feed points
---------------------------------

The two new flops and gates of the reset scheme widen the die, which the
floorplan sizes from the synthesized area: the met5 pins' east ends moved
from x = 2741.90 to 2746.50 um. F18's sign-off failed the ``rebuilt`` check
on ``signoff/bsu_power.toml``, which was written again from F18's final
database by ``scripts/power_sources.tcl`` (abf3182). The file depends on the
floorplan alone.

2.2 Crossings
-------------

F18's sign-off failed ``crossings`` on two sources with no entry:
``u_core_reset.rst_n_late`` to ``u_cdc.u_core_reset_sync.meta`` and
``u_ring_reset.rst_n_late`` to ``u_cdc.u_ring_reset_sync.meta``. Each side of
the handshake synchronizes the other domain's reset, which is now asserted
while its second and third stages both hold it. The synchroniser entry names
both third stages (415305d); ``crossings`` then passed on F18's layout (11 of
11 items).

2.3 Clock copy of the slew repair
---------------------------------

F18's slew repair (``flow/eco_slew.tcl``, first pass) found
``clknet_5_14__leaf_clk_split0_split1_split2`` over 0.45 ns and moved its
far load to a copy of its buffer, fed from the buffer's own input net. That
net was driven by a balancing delay cell (``clk_balance_0_197``,
``clkdlybuf4s15_2``). The copy and its wire took it to 228.7 fF and 1.92 ns
of slew at ss, its delay rose to 0.68 ns at ff, and the read-data registers
of ``u_tile1_slot0`` below it missed hold: -0.342 ns at ff, -1.008 ns at ss,
18 endpoints, with port skew in shift 1.989 ns against 1.5. A copy is now
made only where the feeding net's driver is a ``clkbuf_8`` or ``clkbuf_16``
(415305d). In X1 and F19 the net is reported as fed through the delay cell
and left, and the second pass found it under 0.45 ns.

2.4 Setup margin of the ECO stage
---------------------------------

The worst paths of the new routed block are the list-bank-to-engine select
paths and the enable of ``u_ingest``'s clock gates from ``pk_valid``; the
routed block read +0.003 ns. The ECO stage sized setup to a margin of
0.05 ns and ended at +0.074 ns (F18). With 0.45 ns it ended at +0.300 ns
on the same block (X1, 91 cells changed against 63, the same two antenna
rounds), and the margin was kept (abf3182).

2.5 Scan inputs and the last slew net
-------------------------------------

X1's sign-off failed two classes:

* Shift-mode hold from ``scan_in[4]`` and ``scan_in[5]`` to the chain heads
  ``u_tile1_slot1.dout1_q[24]`` and ``[26]``: -0.098 ns at ss, -0.125 ns at
  tt, -0.106 ns at ff. The func constraints make every path from ``scan_in``
  false, so no stage repaired them, and those heads sit 0.39 ns later on the
  tree than the register that the input budgets count from. The ECO stage
  now takes the exception off for hold and keeps it for setup; its session
  then read -0.105 ns at its fast corner on X1's block, as sign-off did.
* Slew of 0.651 ns at ss on the net of ``_62327_`` (a ``nor4_4``), whose
  repeater from the slew repair's second pass was a ``dlymetal6s2s_1``
  103 um away. The repair now keeps delay cells out.

Both are in 6d0f4c8. X1's other checks that ran passed (rebuilt,
design, size, structure, crossings, placement, equiv, coverage, parasitics,
corners, grid, bench).

3 Scan chains
=============

The first-stage pattern of the stitcher and of the chain-end check ended in
``\$``, a literal dollar sign. Register instances carry the cell suffix of
synthesis (``u_cdc.u_ack_sync.meta$_DFF_P_``), so on the netlists that
pattern matched the six first stages through the suffix: the proc of 930133a
matched 6 of 6 on P18's placed database, read in OpenROAD. A bare name did
not match. An end anchor alone (c73c0c2) matched the bare names and none of
the netlist's instances, which the new ``end`` fault of ``make
scan-shift-fails`` showed at once ("no synchronizer first stage inside a
chain"). The patterns now take ``meta`` with an optional bit index and an
optional suffix (cb59d9c). On P18's placed database every chain ends on
another register, the check passes, and the ``end`` fault fails as it must
(chain 6 cut after ``u_cdc.u_request_sync.meta``).

The chain ends of F19's final netlists, from ``scripts/scan_shift.sh`` of
the working tree after F19 (the tracer fix of section 6), run by hand on
them: both revisions end chains 0 to 6 on ``u_tile0_slot0.dout1_q[19]``,
``u_tile0_slot0.dout1_q[20]``, ``u_tile1_slot0.dout1_q[10]``, ``[15]``,
``[11]``, ``[24]`` and ``u_tile2_slot0.dout1_q[11]``, and chain 7 on
``u_cdc.bundle_addr[7]``; none on a synchronizer first stage. Chains of
765 (7) and 155 in ``bsu``, 770 (4), 769 (3) and 155 in ``bsu_eco``; all
shift intact (SCAN SHIFT PASS for both).

4 Reset of the port registers
=============================

``make reset-ports`` (ce152be) runs 40 core and 40 ring resets of minimum
length at random phases of a full-rate record, word and ring-byte stream,
on the RTL with ``LIST_DEPTH`` 64 and 128, and reads the units' reset
inputs. On the RTL of 930133a it failed: ``pk_ready`` was high in the cycle
before the first edge at which ingest takes the reset in 36 of 40 core
resets (35 of 40 at depth 128), ``pc_valid`` before the drain's in 40 of
40, and ``ring_out_valid`` before the ring node's in 40 of 40 ring resets.
On c73c0c2 and later it passes for both revisions (0 of 40 in each case),
and ``make reset-ports-fails`` sees the two-stage scheme fail the same way.
The bench's port checks now follow the stated edges exactly, and failed
with ``pk_ready`` taking the domain's reset (frame, sticky, overflow, kill
and others).

5 Base revision, F19
====================

The ECO stage changed 95 cells, repaired 6 hold endpoints (the scan inputs)
and ended with 0 markers and 0 antenna nets after two rounds; the slew
repair's two passes left the clock net of section 2.3 alone. ``make
signoff`` step ``signoff-run`` gave **SIGNOFF FAIL bsu: 27 passed; failed:
electrical, goals**:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst wire32961/A 0.666 ns (at most 0.5), _62327_/Y 0.6658 ns
   fail slew/shift/ss_100C_1v60: 3 pins over (the same net)
   fail die_area_um2/max: 5.0743e+06 (at most 5.06e+06)

Slack passed in both modes at every corner: setup +0.299 ns at ss
(+0.409 ns on release 1.0's layout), on the clock-gating check from
``pk_valid`` to ``u_ingest.u_gate.u_cell_clone67``, with the register paths
from +0.325 ns (``u_buffer_ctrl.engine_buffer[0]`` to
``u_halo_engine.u_match[1]``); hold +0.056 ns at ff (+0.049 ns). An
earlier text of this record gave +0.325 ns as sign-off's setup figure;
sign-off's ``setup_slack_ns`` is 0.299112.
Clocks, crossings, routing, antenna, DRC, LVS, equiv, rtl, gatesim (24 of
24), bench (16 of 16), coverage and mutants passed. Own steps: XCHECK PASS,
clock report PASS, flow timing PASS, floorplan all targets met, density
every unit within 60%, trace compare identical over 50,585 clk cycles,
hand-off views written (ss setup +0.325 ns, hold +0.413 ns; tt +2.152 /
+0.131 ns; ff +2.868 / +0.056 ns). ``scan-shift-final`` failed in F19: the
chains shifted intact (8 of 8), but the text tracer stopped at the hold
buffers (``dlygate4sd3_1``) that the ECO stage now puts on the scan inputs,
since its pattern took ``dlygate_`` only; see section 6.

The slew miss is the net of ``_62327_`` again: with delay cells kept out,
the second pass still left it at 0.666 ns. The die grew with the reset
scheme's cells (section 2.1) past the goal of 5.06e6 um2.

6 Changed revision, F19
=======================

The changed revision's steps ran on F19's base block. Sign-off gave
**SIGNOFF FAIL bsu_eco: 26 passed; failed: slack, clocks, goals; open:
electrical**:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.3858 ns, g_bank[1].u_cand_list.live[5]$_DFF_P_/Q to u_halo_engine.cand_amplitude[11]$_DFFE_PP_/D; 472 of 12712 endpoints miss
   fail slew/func/tt_025C_1v80 (clock pins): 169.68 ps (at most 150), u_buffer_ctrl.record_width_window[1][0]$_DFFE_PP_/CLK; 10 of 5542 pins over
   fail die_area_um2/max: 5.0743e+06 (at most 5.06e+06)
   electrical (open rows): 119 slew pins at ss, 46 at tt, 7 at ff; 1 capacitance pin at ss, g_bank[1].u_cand_list.live[5] Q, 148.1 fF

eco-check passed and its failing copy failed as it must. ``eco-scan-shift``
failed in F19 on the tracer, as in section 5; the chains shifted intact.
With the tracer's pattern taking the delay cells (``dlygate\w*``,
``dlymetal\w*``), ``scripts/scan_shift.sh`` run by hand on both final
netlists gave SCAN SHIFT PASS with the chain ends of section 3.
``make signoff`` ended with ``signoff: 10 passed, 4 failed``
(signoff-run, scan-shift-final, eco-signoff, eco-scan-shift).

7 Not met
=========

* Neither revision is signed off on the new layout. ``bsu``: 3 slew pins
  at ss (0.666 ns, one net) and the die area goal (5.0743e6 against
  5.06e6 um2). ``bsu_eco``: setup -1.386 ns at ss on the list-bank-to-engine
  select path, 10 clock pins at 169.7 ps at tt, the die area goal, and the
  electrical rows. The table of targets has figures that got worse than on
  release 1.0's layout: base setup +0.299 against +0.409 ns, and every
  ``bsu_eco`` timing and clock figure.
* The tracer fix of ``scripts/scan_shift.sh`` came after F19 and was run by
  hand on F19's final netlists; no ``make signoff`` has run it.
* Next steps read from F19: the die area needs the floorplan's utilization
  target set so that the outline stays within the goal with the added
  cells; the ``_62327_`` net needs a buffer at its driver; the changed
  revision's select path needs the analysis of run record E15 on this
  block.
