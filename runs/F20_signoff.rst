.. ==========================================================================
.. F20_signoff.rst
.. Fixed outline, slew repair and changed-revision repair (X2 to X4, F20 to
.. F22)
.. ==========================================================================

==============================================================================
F20 Fixed outline and the ECO stages' repairs (X2 to X4, F20 to F22)
==============================================================================

Run F19 left the base revision with the die area over its goal and 3 slew
pins on one net, and the changed revision with setup -1.386 ns, one
capacitance pin and 10 clock pins over the limit. This record gives the
causes read on F19's databases, the changes, the trials that tested them and
the runs F20 to F22. Figures are sign-off's unless a line names a stage's log
or the flow's own timing.

1 Runs
======

=====  =========  ==========================================================
Run    Commit     What ran
=====  =========  ==========================================================
X2     (tree)     trial: the slew repair of 23b8ed7 as a third pass on F19's
                  final ECO block, scratch folder, 8 threads
X3     (tree)     trial: the changed revision's steps of 23b8ed7 (``eco/``)
                  on F19's final base database, at 6 threads (``ECO_THREADS``),
                  to the GDS
X4     (tree)     trial: the slew repair of c73541f, first pass, on F20's
                  ECO block, 8 threads
F20    23b8ed7    ``make signoff`` from a clean clone at 8 threads; stopped
                  after its finishing stage (section 4)
F21    c73541f    clean clone with F20's stage databases up to detailed
                  routing (the same inputs by their content stamps), then
                  ``make signoff`` from the ECO stage on; the base
                  revision's sign-off ran, and the run was stopped in the
                  changed revision's patch (section 5)
F22    d3e421a    as F21, with the base revision's steps only (section 6)
=====  =========  ==========================================================

Trials X2 to X4 ran in scratch folders on copies of the named databases;
their thread counts differ from the runs' where stated, so their figures
show the effect of a change, not a result that a run repeats.

2 Causes read on F19
====================

2.1 Die area
------------

The floorplan sized the die from the synthesized area at 46% starting
utilization, so the reset scheme's third stages widened it to 2758.88 x
1839.25 um (5.0743e6 um2, goal at most 5.06e6). The specification fixes the
outline at RTL freeze (block specification, section 12.1): 2754.32 x
1836.21 um. The floorplan now draws that outline; the starting utilization
is 46.21% (floorplan check: 46% +- 0.5), and ``signoff/bsu_power.toml``
returns to its content before abf3182 (``scripts/power_sources.tcl`` on the
new pdn database gives that file byte for byte).

2.2 The slew net of _62327_
---------------------------

``_62327_`` (``nor4_4``) stands in the exclusive ring region. Cells that the
slew repair adds join no group, so the legalizer pushed its repeater out to
the region's edge, 103 um away, and that wire read 0.666 ns at ss. Trial X2
first put a ``buf_8`` at the driver's pin by hand-made connections; the
repair then took that buffer as its own and the legalizer moved it to the
same edge (0.59 ns). The changes (23b8ed7):

* new cells of the ECO stage, the slew repair and the changed revision's
  repair that stand in the ring region join the ring group, as the
  placement's repair buffers already did (``join_ring_region`` in
  ``flow/session.tcl``);
* a logic cell whose own output is over the search limit gets a ``buf_8``
  at its pin after the repair (``insert_buffer`` at the pin).

On F19's block (X2) the buffer stood 5 um from the ``nor4_4``, no pin was
left over 0.45 ns at ss (one SRAM input at 0.45 ns), and setup stayed at
+0.299 ns.

2.3 Changed revision
--------------------

* Setup -1.386 ns and the capacitance pin: ``g_bank[1].u_cand_list.live[5]``
  (``sdfxtp_1``) drove 148 fF with 2.16 ns of slew at ss. Its new scan load
  (the new flop ``u_buffer_ctrl.record_width_window[0][0]``, 580 um away)
  had moved to a buffer of the repair, but the two antenna diodes that the
  ECO stage had put by that load stayed on the base net and kept its route
  out to them. Diodes that stand nearer a moved load than the driver now
  move with the loads to the buffer's net (``eco/eco_fix.tcl``).
* Clock pins at 169.7 ps at tt: the eight new width-window flops joined
  ``clk_leaf_net_145``, a ``clkbuf_4`` with two loads, ten pins in all. A
  leaf that the patch loads past eight pins now gets a ``clkbuf_8``
  (``eco/eco_stage.tcl``; one change of the 400).

Trial X3 (F19's base, 6 threads) with both changes: the repair moved 13
diodes with their loads, flow setup after the repair's passes -0.053 ns
against F19's -1.386 ns, no capacitance pin over, and 87 slew pins over
0.5 ns at ss on the flow's extraction (F19 sign-off: 119). The worst path
left is a base path, ``u_buffer_ctrl.engine_buffer[0]`` to
``u_halo_engine.u_match[1]``, through 27 repeaters (section 7). The
clock-pin figure was not measured in X3 (tt is not one of the flow's
corners).

3 Sign-off setup of F19
=======================

Run record F19 first gave +0.325 ns as sign-off's setup figure for the base
revision. Sign-off's ``setup_slack_ns`` was +0.299 ns, on the clock-gating
check from ``pk_valid`` to ``u_ingest.u_gate.u_cell_clone67``; +0.325 ns is
the worst register path and the flow's hand-off view. The record, run
table and README were mended (5718f15).

4 F20
=====

A clean clone of 23b8ed7. Synthesis as F19; floorplan 2754.32 x 1836.21 um,
46.21% starting; placement -0.560 ns (F19 -0.441 ns), tree -0.054 ns
(+0.072 ns), global route +0.023 ns (-0.006 ns), detailed route 2 markers
and 78 antenna nets. The ECO stage changed 72 cells, repaired 4 hold
endpoints, and ended at 0 markers and 0 antenna nets after two diode rounds
and one antenna buffer; its sizing stopped at +0.253 ns on
``pk_valid`` to ``u_ingest.u_gate.u_cell_clone20``, and the extracted block
read +0.153 ns.

The slew repair's first pass took 27 signal nets and one clock net, put
buffers at seven weak drivers, and routed again; its diode round left two
antenna nets, both on SRAM address pins of ``u_tile1_slot0`` (``addr0[7]``,
``addr0[2]``), so the block was not written and the repair was thrown away
(the weakness that the README listed: a repair that leaves more antenna
nets than its start is dropped). No diode makes up for those pins' gate
area; the ECO stage puts a buffer beside such a pin, and the slew repair now
does the same after its diode round (c73541f). On F20's ECO block (trial X4)
the two buffers took the block to 0 markers and 0 antenna nets, and the
repair was written. F20 was stopped after its finishing stage (flow setup
+0.108 ns) to free the machine for F21.

5 F21
=====

The ECO stage repeated F20's exactly (the same log lines). The slew
repair's first pass repaired as in X4 and was written (flow +0.148 ns,
hold +0.048 ns). It also moved the far load of
``clknet_5_14_0_clk_split0_split1_split2`` (0.52 ns at ss) to a copy of its
buffer at that load, fed from the buffer's own input net. That put the far
wire on the feeding net, which read 0.70 ns at ss. The second pass then
copied that net's buffer, ``clkbuf_3_3_0_clk_split0`` (a trunk buffer), in
turn. ``make signoff`` step ``signoff-run`` gave **SIGNOFF FAIL bsu: 27
passed; failed: slack, electrical**:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.057831 ns (at least 0), g_bank[1].u_cand_list.live[0]$_DFF_P_/Q to g_bank[0].u_cand_list.u_gate.u_cell_clone32/GATE; 7 of 12632 endpoints miss, by 0.2877 ns in all
   fail hold/func/ff_n40C_1v95: -0.001899 ns (at least 0), g_bank[0].u_cand_list.amplitude[46][8]$_DFF_P_/Q to g_bank[0].u_cand_list.amplitude[45][0]$_DFF_P_/SCD; 1 of 12624 endpoints miss
   fail slew/func/ss_100C_1v60: 6 pins over; worst clkbuf_3_3_0_clk_split0_far/A 0.5905 ns (at most 0.5)

Every other check passed, the die area goal among them (5.0575e6 um2),
with DRC, LVS, crossings, clocks (clock pins 112.3 ps at tt), gatesim (24
of 24), bench (16 of 16), coverage and mutants. The changed revision's
steps were stopped in the patch, since they would have run on a base
revision that failed. The slew repair now copies a clock buffer only for a
net over the limit itself, and puts the copy beside the buffer it copies,
so that the copy alone drives the far wire (d3e421a).

6 F22
=====

A clean clone of d3e421a with F20's stage databases up to detailed routing,
then the base revision's steps of ``make signoff`` (``make -k signoff-run
scan-shift-final xcheck clock-report flow-timing check-floorplan
check-density-routed trace-compare handoff``), at 8 threads. The ECO stage
repeated F20's. The slew repair's first pass repaired 27 signal nets and
one clock net (its copy now beside ``clkbuf_5_14_0_clk_split0_split1_split2``),
buffered the two SRAM address pins and was written (+0.154 ns, hold
+0.077 ns on its extraction); the second pass repaired 7 signal nets and
left the copy's net, under 0.5 ns, as it was. Flow timing at the finishing
stage: +0.108 ns, hold +0.077 ns.

``signoff-run`` gave **SIGNOFF PASS bsu: 29 passed** (not applicable: lock,
frozen, levels, faults, record), with no ``bsu`` row in ``signoff/pending``.
Every own step passed: SCAN SHIFT PASS (chains of the final netlist),
XCHECK PASS, clock report PASS, flow timing PASS, floorplan all targets met,
density 47.7% (engine) and 23.0% (ring node) against 60%, trace compare
identical over 50,585 clk and 13,489 ring_clk cycles, hand-off views one
corner a session (ss +0.244 / +0.488 ns, tt +2.097 / +0.168 ns, ff
+2.835 / +0.077 ns, the flow's extraction).

==========================================  ===================  ==========
Figure                                      F22                  Release 1.0
==========================================  ===================  ==========
Setup, func, ss                             +0.154 ns            +0.409 ns
Setup, func, tt / ff                        +2.045 / +2.799 ns   +2.261 / +2.947 ns
Hold, func, ss / tt / ff                    +0.488 / +0.168 /    +0.391 / +0.120 /
                                            +0.077 ns            +0.049 ns
Setup, shift, ss                            +2.362 ns            +2.769 ns
Hold, shift, ss / tt / ff                   +0.317 / +0.120 /    +0.311 / +0.119 /
                                            +0.056 ns            +0.049 ns
Clock-pin slew at tt                        112.3 ps             122.2 ps
Port registers, func, ss / tt / ff          0.179 / 0.097 /      0.343 / 0.174 /
                                            0.062 ns             0.108 ns
Port registers, shift, ss / tt / ff         0.461 / 0.276 /      0.343 / 0.183 /
                                            0.177 ns             0.113 ns
Skew of clk at ss / tt / ff (clock report)  0.786 / 0.443 /      0.712 / 0.375 /
                                            0.285 ns             0.232 ns
List bank to engine at ss / tt / ff         0.390 / 0.223 /      0.568 / 0.318 /
                                            0.144 ns             0.203 ns
Macro clock pins at ss, range               -0.301 to +0.218 ns  -0.239 to +0.054 ns
Skew of ring_clk at ss                      0.093 ns             0.081 ns
Slew, capacitance, fanout                   none over            none over
Density, engine / ring node                 47.7% / 23.0%        45.6% / 21.6%
Die                                         5.0575e6 um2         5.0575e6 um2
Utilization, start / routed                 46.21% / 52.35%      46.06% / 52.27%
Power (workload, tt) / IR drop              84.06 mW / 0.21%     84.94 mW / 0.21%
Coverage, lines / branches                  99.66% / 99.01%      99.65% / 98.99%
Mutants, all / control                      29 of 30, 19 of 20   29 of 30, 19 of 20
==========================================  ===================  ==========

The figures that got worse against release 1.0: setup in func at every
corner and in shift at ss, the port registers in shift mode, the skew of
both clocks, the macro clock pins' range, and the density near the engine.
Each stays within its limit; setup and the skew of ``clk`` (0.786 ns
against the specification's 0.6 ns, section 12.6, which sign-off does not
judge) are the ones that matter. Their cause on this layout is section 7's.

7 Not met, and next steps
=========================

* Base setup at sign-off is worse than on release 1.0's layout (+0.409 ns).
  The worst paths on F20's block are the clock-gating checks from
  ``pk_valid`` to ``u_ingest``'s gate copies: the port enters at x = 0 um,
  the enable logic (``_76636_`` ``nor3_4``, ``_76637_`` ``nand2_8``) stands
  at x = 897 to 903 um, where its other inputs come from registers near
  x = 1075 um, and the enable returns through five ``buf_12`` repeaters to
  the gate copies at x = 110 to 165 um (1.73 ns of repeaters at ss). The gate
  copies see the clock 0.7 ns before the port registers' mean, against which
  the input delay of 8.7 ns is set. Next: place the enable logic of an input
  path beside the gate copies (the registered inputs have 9 ns more), or
  move it there in the ECO stage. The second path,
  ``u_buffer_ctrl.engine_buffer[0]`` to ``u_halo_engine.u_match[1]``, runs
  from the engine to a mux beside ``u_tile2_slot1``'s read-data pins at
  (2187, 84) um and back through 27 ``buf_6`` repeaters.
* The changed revision was not laid out on F21's or F22's base revision;
  trial X3 on F19's base is its only figure with the changes of section
  2.3. Its steps on F22's base (about 1 h 15 min with sign-off) are next.
