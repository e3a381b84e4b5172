.. ==========================================================================
.. F8_signoff.rst
.. Clean run with the leaf-driven clock tree
.. ==========================================================================

============================================
F8 Clean run with the leaf-driven clock tree
============================================

1 What changed since F6
=======================

Run F8 is ``make signoff`` from a clean clone, at 8 threads, with the flow
changes below. Their trials are in the route record, sections 22 to 24.

* Every stage that reads parasitics extracts each corner in a session of its
  own with the kit's rules (maximum at the slow corner, minimum at the fast)
  and sign-off's cut resistances. Placement and global routing scale the
  platform's wire values by 1.08 in capacitance and 1.23 in resistance at
  the slow corner (0.86 and 0.87 at the fast), the ratios of the two
  extractions of F6's routed block.
* ``clk`` enters in the south channel between the two middle south macros.
* Every register of ``clk`` has a leaf driver beside it (a copy of its clock
  gate, or a ``clkbuf_4``), the builder balances the leaf drivers, and the
  clusters are brought to a common target. The trunk repeaters are gone.
  The enables and test enables of the gate copies get buffer trees.
* Every SRAM read-data pin has its own ``buf_4`` 4 um outside the macro.
* Repair margins of 20% on slew and capacitance at placement, after the tree
  and at global routing; electrical repair on the extracted parasitics and
  one antenna round in the ECO stage.

2 Starts
========

The run was started ten times in one clone, each time from the first stage
whose inputs had changed. The table below lists the starts.

=====  =========  =============================================================
Start  Commit     End
=====  =========  =============================================================
1      b67ac2a    Stopped in global routing: with a spacing rule on every clock
                  net, overflow remained after 50 passes and the router took
                  the rule off one net at a time, 50 passes each
                  (``GRT-0273``).
2      cb48aa8    Rule on the 270 trunk nets only. Global routing converged in
                  18 passes, but the electrical repair after it ran the
                  incremental router's maze passes for every repeater, and
                  was stopped after 35 minutes (F6: 5).
3      cfa065d    No rule. Global routing converged in 19 passes (setup
                  -3.273 ns, TNS -958.6 ns, on the global routes). Stopped
                  once the worst paths were read: the enable of each list
                  bank's gate reached its 436 copies through a chain of
                  repair buffers, 3.3 ns past the gating check.
4      47e6bdc    Enable trees. Stopped on ``DPL-0036`` in the antenna repair
                  of global routing: 9 of 11,311 diodes could not be
                  legalized within 500 sites.
5      09157b1    Diodes legalized with the wider reach. The session ended in
                  the first pass of detailed routing.
6      09157b1    Resumed at detailed routing from the same global routes:
                  885 router markers and 386 antenna nets after 10 passes
                  (1 h 18 min). The ECO stage's repair reached +0.050 ns of
                  setup, and its legalization then stopped on ``DPL-0033``:
                  3 resized cells still overlapped neighbours that the pass
                  could not move.
7      1216674    A second legalization pass with the unchanged cells free.
                  It stopped on ``DPL-0036``, since freeing every locked cell
                  had also freed the tap cells.
8      ea6af38    Only the cells that the stage locks are freed again. The
                  first pass still left a resized register on a diode: both
                  had the FIRM status of an earlier legalization, which the
                  legalizer never moves.
9      3e13f43    Changed cells are made PLACED first. Placement was legal,
                  the router's 24 passes reached 0 markers, and the antenna
                  round's router then refused the guides after 921 diodes
                  (``DRT-0352``, input route guides congested), with nothing
                  written.
10     2ab0f7c    The block is written before the antenna round, whose diode
                  repair now allows congestion. The round ran, but its
                  router started from 29,271 markers (12,714 and 10,636
                  after two passes), and it was stopped by hand after
                  8 minutes to keep the session's time. The stage's block
                  from before the round was kept, its two corners extracted
                  by the stage's commands, and ``make signoff`` resumed at
                  the finishing stage.
=====  =========  =============================================================

3 Clock tree
============

Start 4's tree is the one routed. On placement estimates at the slow corner
the registers of ``clk`` arrive as below, against F6's routed figures.

======================  ================  ===============================
Group, ss               F6 (sign-off)     F8 (tree, placement estimates)
======================  ================  ===============================
All registers of clk    5.84 to 7.53      3.22 to 3.89
List bank 0             not measured      3.30 to 3.61
List bank 1             not measured      3.37 to 3.62
Halo engine             not measured      3.32 to 3.61
Port registers          0.469 from mean   0.397 before the mean at most
Macro clock pins        -0.292 to +0.195  -0.160 to +0.089 from the mean
======================  ================  ===============================

List bank to engine skew is 0.31 ns at most on these estimates, against
1.76 ns on F6's worst path. The tree step ended at -0.003 ns of setup and
+0.095 ns of hold.

4 Global routing
================

Global routing converged with no overflow in 19 passes. On the global
routes, setup was -2.232 ns (TNS -938.3 ns) before repair, -1.958 ns after
the electrical repair, and -1.658 ns (TNS -10.5 ns) with hold +0.080 ns at
the end of the stage (F6: -0.063 ns). The worst path runs from
``u_ingest.insert_pending[1]`` to ``u_regs.drop_count[20]`` through one net of
0.646 pF on a ``clkbuf_8`` with one load and 22 diodes (2.9 ns of the path).
Trial T17 (route record, section 25) found that the stage's timing repair
had left -0.127 ns and that the antenna repair's reroute sent this net and a
few other critical ones on long detours round the central channel. Engine paths such as ``u_halo_engine.cand_pixel[4]``
to ``row_addr[5]`` carry about 40 stages of logic and repair buffers.

5 Detailed routing and ECO stage
================================

Detailed routing left 885 markers and 386 antenna nets after its 10 passes
(1 h 18 min at 8 threads). The ECO stage read -2.030 ns of setup (TNS
-101.6 ns) on the routed block with the kit's extraction. Its electrical
repair found 822 slew and 8 capacitance misses, resized 626 cells and added
44 buffers; setup repair by sizing and pin swaps resized 168 cells and
reached +0.050 ns on the stage's estimate, with no hold miss. 808 cells
changed and 2,014 nets were routed again, and the router's 24 passes took
the block from 36,661 markers to 0.

The finishing stage then read -6.454 ns (TNS -225.6 ns). The worst path runs
from ``u_buffer_ctrl.engine_buffer[0]`` to ``u_halo_engine.u_match[0]``
through a net of the stage's electrical repair:

.. code-block:: text

   5    1.161    0.484    0.517    5.807 ^ wire36156/X (sky130_fd_sc_hd__buf_16)
   1    0.005    0.249    6.723   12.530 ^ place29935/X (sky130_fd_sc_hd__buf_2)

1.16 pF and 6.7 ns of wire mean several millimetres of route. The stage
destroyed the old wires of the changed nets itself before the router's
incremental pass, and the router, which releases a net's tracks only when it
destroys the wire itself, kept those wires on its grid as blockages, so the
new routes went round a block that looked fuller than it was. The incremental
pass ended with congestion (``GRT-0115``). Trial E3 (run record E2, section
4) found this fault in the changed revision's stage, where it raised the
overflow from 874 edges to 1,403. Both stages now leave the wires to the
router (d5a236a).

Run F8b repeated the ECO stage with that change on F8's routed block, at
8 threads beside other runs. Its repair was the same (808 cells changed,
2,014 nets routed again), its incremental pass ended without congestion, and
its router went from 14,251 markers to 1 in 24 passes (F8: 36,661 to 0). The
block written before the antenna round was extracted with the flow's
commands and timed by ``scripts/flow_timing.tcl``, which agreed with
sign-off within 1 ps on F8 (section 7). The antenna round, the finishing
stage and sign-off of F8b did not run before the session's end.

=====  ======  ==========================  ==========================
Mode   Corner  F8: setup / TNS / hold      F8b: setup / TNS / hold
=====  ======  ==========================  ==========================
func   ss      -6.454 / -226.174 / +0.469  -0.990 / -85.575 / +0.452
func   ff      +2.652 / 0 / +0.094         +2.766 / 0 / +0.090
shift  ss      +1.748 / 0 / +0.395         +1.819 / 0 / +0.395
shift  ff      +9.457 / 0 / +0.080         +9.474 / 0 / +0.080
=====  ======  ==========================  ==========================

The repair's estimate (+0.050 ns) is still about 1 ns above the routed
figure, since the estimate of a rerouted net is taken before its route, and
the central channel leaves little room to route it short. Its worst paths
were not read before the session's end.

6 Sign-off
==========

Sign-off on F8's final database gave SIGNOFF OPEN with 25 checks passed and
antenna, slack, clocks and electrical open. Routing (0 markers), DRC (kit
deck), LVS, hold, IR drop (0.21% per rail at 87.7 mW, an estimate), the
port register window and the macro clock balance pass. Every own step of
the base revision passed: scan shift of the final netlist (8 chains intact),
the four-state check, the clock report, the flow's timing, the floorplan
check, the density check (53.2% near the engine, 23.6% near the ring node),
the port-trace comparison (50,585 clk cycles identical) and the hand-off
views, one corner a session. The table below
gives the slack in ns.

=====  ==============  ===================  ===========
Mode   Corner          Setup                Hold
=====  ==============  ===================  ===========
func   ss_100C_1v60    -6.454 (614 of       +0.469
                       12,633, TNS -226.2)
func   tt_025C_1v80    +1.675               +0.196
func   ff_n40C_1v95    +2.652               +0.094
shift  ss_100C_1v60    +1.748               +0.395
shift  tt_025C_1v80    +7.231               +0.162
shift  ff_n40C_1v95    +9.457               +0.081
=====  ==============  ===================  ===========

7 Timing correlation
====================

The flow's timing (``make flow-timing``, on the ECO stage's database with
the two SPEF files that the flow extracted with the kit's rules) is given
below beside sign-off's on the final database of the same layout. The flow
times the slow and fast corners only. Sign-off's typical corner has no flow
figure.

=====  ======  ==========================  ==========================
Mode   Corner  Flow: setup / TNS / hold    Sign-off: setup / TNS / hold
=====  ======  ==========================  ==========================
func   ss      -6.454 / -226.174 / +0.469  -6.454 / -226.2 / +0.469
func   ff      +2.652 / 0 / +0.094         +2.652 / 0 / +0.094
shift  ss      +1.748 / 0 / +0.395         +1.748 / 0 / +0.395
shift  ff      +9.457 / 0 / +0.080         +9.457 / 0 / +0.081
=====  ======  ==========================  ==========================

The figures agree within 1 ps. In F6 the ECO stage read -0.260 ns where
sign-off read -0.670 ns.

8 Clock tree on the routed block
================================

The clock report of F8's final database gives the groups below at ss, in ns
after the ``clk`` pin, beside the same report on F6's final database.

===========================  ==================  ==================  =============
Figure, ss                   F6                  F8                  Target
===========================  ==================  ==================  =============
Registers of ``clk``         5.93 to 7.66        3.28 to 4.26        about 4
Skew of ``clk``              1.730               0.978               0.6
List bank 0                  not measured        3.38 to 3.80        n/a
List bank 1                  not measured        3.42 to 3.80        n/a
Halo engine                  not measured        3.39 to 3.78        n/a
List bank to engine skew     1.342               0.415               0.3
Macro clock pins from mean   -0.292 to +0.195    -0.269 to +0.246    within 0.25
Worst clock pin slew, tt     196 ps              175 ps              150 ps
===========================  ==================  ==================  =============

The latest registers (4.26 ns) are in the group the report calls other (433
registers outside the named units). Without them the spread is 3.28 to
3.86 ns. Two clock pins remain over 150 ps at tt, on a leaf net of
``u_tile2_slot1``'s capture registers.

9 Slew and capacitance by class
===============================

``scripts/electrical_classes.tcl`` sorts sign-off's misses at ss. The table
below gives the nets per class against F6's.

================  =========  ==========================================
Class, ss slew    F6 nets    F8 nets (pins, detoured nets)
================  =========  ==========================================
Scan or reset     489        171 (1,851 pins, 160 detoured)
Detoured          53         45 (164 pins)
Antenna diode     72         24 (215 pins, 21 detoured)
Long              123        7
Other             233        22
SRAM output       133 pins   127 pins (address pins of the macros)
Clock             5          1
Total             1,108      397 (2,331 pins by sign-off's count)
================  =========  ==========================================

The electrical repair of the ECO stage took long and other nets down to a
few. What is left is nets that run far round the central channel, mostly
scan-enable and reset trees (``clkbuf_16`` drivers) whose diodes carry
13.8 ns of slew, and the ECO stage's own detoured repair nets. Of the 25
capacitance misses, 22 are on detoured nets (``wire33261`` drives 1,382 fF
at ss). The SRAM read-data pins no longer miss capacitance.

10 Antennas and the stage's antenna round
=========================================

The antenna repair of global routing inserted 11,311 diodes. After detailed
routing 386 nets broke the rule, and the ECO stage's router left 401. The
stage's antenna round inserted 921 diodes, and its router then started from
29,271 markers, where the stage's own passes had ended at 0. In start 9 the
router refused the round's guides as congested (``DRT-0352``), and in
start 10 the round was stopped by hand after 8 minutes, so sign-off read the
block from before it. The congested guides of both starts come from the same
incremental routing as the detours above.

11 Margins that move with the tree
==================================

The port registers of ``clk`` stand at most 0.246 ns from the clock's mean
in func at ss, against a window of 0.5 ns (F6 0.469 ns, 31 ps left), and
0.609 ns in shift against 1.5 ns. Hold at ff is +0.081 ns in shift (F6
+0.014 ns) and +0.094 ns in func (F6 +0.049 ns).

12 Not done at this commit
==========================

The changed revision's steps of ``make signoff`` were running on F8's final
database when this record was written. The whole run was spread over ten starts in two sessions, so its time is taken
from the stages: synthesis 1.5 min, placement 16 min, tree 4 min (3 threads,
T17), global routing 31 min (3 threads, T17), detailed routing 78 min, ECO
stage 56 min without its antenna round, finishing stage 8 min, sign-off
17 min and the own steps about 15 min, about 3 h 50 min in all.

13 Run F8b to sign-off
======================

F8b's antenna round ran in a session of its own on the block that its ECO
stage had written before the round, with the commands of the stage at
d5a236a and 4 threads. The round found 370 antenna nets, inserted 779
diodes, and the router took the block from 12,495 markers to 0 in 17 passes
(45 minutes). 29 nets were left. The finishing stage, the GDS and sign-off
then ran as ``make signoff`` runs them.

Trial T18 ran a second round on that block: 127 diodes, 13 minutes, 0
markers, and 10 antenna nets left. A third took 62 more diodes. The ECO
stage now runs the second round when the first leaves no marker (1851d51).
Six of the 10 nets that are left end at SRAM address or select pins on met4
or met3 (``u_tile1_slot1.u_macro/addr0[7]``: side-area ratio 17,690 against
9,407), whose gate area of 0.06 um2 in the run-time LEF no diode makes up
for. The other four end at buffer and flop inputs on met1, met2 and met4.

Trial T19 put a ``buf_4`` beside each of the 10 gate pins on the block of
T18, so that the piece of net on the gate is a short stub. The legalizer
moved the buffers up to 192 um from the pins, out of the macros' keep-outs.
Incremental routing took 12 minutes at 3 threads and ended with no marker,
and the flow's antenna check found no net. Sign-off did not run on it. The ECO stage runs this step after its rounds
when nets are left and the router has no marker (63fe227).

Sign-off on F8b's final database gave SIGNOFF OPEN with 25 checks passed
and antenna, slack, clocks and electrical open. The table below gives its
figures beside F8's.

==========================  ==========================  ==========================
Figure                      F8                          F8b
==========================  ==========================  ==========================
Setup, func, ss             -6.454 ns, 614 endpoints,   -0.990 ns, 370 endpoints,
                            TNS -226.2 ns               TNS -89.6 ns
Hold, worst                 +0.081 ns (shift, ff)       +0.080 ns
Antenna nets                401                         29
Slew, pins over at ss       2,331                       1,428 (1,546 by class)
Capacitance, pins at ss     25                          7
Clock-pin slew, tt          175.4 ps on 2 pins          175.3 ps on 2 pins
Routing, DRC, LVS           pass                        pass
Utilization after routing   54.39%                      54.43%
==========================  ==========================  ==========================

The worst path of F8b runs from ``g_bank[0].u_cand_list.live[8]`` to
``u_halo_engine.cand_amplitude[12]`` through 40 stages. One of them is a
buffer that the ECO stage's electrical repair added:

.. code-block:: text

   1    0.056    1.033    0.894   14.439 ^ wire37589/X (sky130_fd_sc_hd__clkbuf_1)

The repair sizes a new buffer before its net has parasitics, so it chose a
``clkbuf_1`` for a routed load of 56 fF. 17 of its 44 new buffers were
``clkbuf_1`` or ``clkbuf_2``, and 14 of them drove their nets above 0.5 ns.
The ECO stage now keeps the two weakest sizes of each buffer out of its
repair (e4cb166). The path also launches 0.354 ns after its capture
register's clock (3.596 ns against 3.242 ns), and carries 14 buffers of
placement and repair, about 4.5 ns in all. The 12 next endpoints are clock
gate enables of ``g_bank[1].u_cand_list`` at -0.5 ns, on the same priority
chain over the list's live bits.

``scripts/electrical_classes.tcl`` sorts F8b's slew misses at ss as below.

================  ==========================================
Class, ss slew    F8b nets (pins, detoured nets)
================  ==========================================
Scan or reset     108 (1,056 pins, 90 detoured)
Antenna diode     26 (224 pins, 15 detoured)
Detoured          14 (28 pins)
Long              10 (39 pins)
Other             24 (50 pins)
SRAM pins         128 (address pins of the macros)
Clock             1 (21 pins)
Total             311 (1,546 pins)
================  ==========================================

Four of the seven capacitance misses are scan or reset nets that detour
(``wire33333``, 672 fF at ss), and three are the weak buffers above.
