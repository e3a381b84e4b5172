.. ==========================================================================
.. E15_stage_u.rst
.. The width rule in stage U, and the ECO stage's places (E15 to E20, F15)
.. ==========================================================================

======================================================================
E15 The width rule in stage U, and the ECO stage's places (E15 to F15)
======================================================================

This record covers the changed revision's trials E15 to E20 on run F14's
final database, and run F15, ``make signoff`` from a clean clone, whose
changed-revision steps ran the scripts described here. Figures are
sign-off's unless a line names the flow's own timing or a stage's log.

1 Causes read on run F14
========================

Run F14's changed revision (record E11, section 5) missed setup by 1.153 ns
at ss on two endpoints, ``u_halo_engine.u_floor[0]`` and ``[1]``, and left
694 slew and 15 capacitance pins over their limits at ss and 10 clock pins
at 155.3 ps at tt, with all 400 changes spent.

* Setup. The floor compare of stage M compared the scale, the output of the
  multiplier, with the slot's old amplitude, both read at the D nets of
  ``u_scale`` and ``u_word``, which arrive at about 12.8 and 13.2 ns. The
  compare cannot meet the period behind them. Stage U had the slack: in F14
  the amplitude bit 0 of ``write_data0`` and ``write_data1`` had +3.6 ns and
  ``u_width_match`` +0.024 ns.
* Cells. The two 13-bit compares of the floor took about 120 of the patch's
  303 gates, so the repair had 47 changes for about 170 nets of ``bsu`` with
  new loads over the limits.

2 Changes
=========

=========  =================================================================
Commit     Change
=========  =================================================================
2a6205a    RTL patch: the width check reads ``u_word`` and ``cand_width`` in
           stage U, and the floor is a zero test of the new amplitude (block
           specification, section 15.6); ``u_width_match`` and ``u_floor``
           go, 32 new flops instead of 36. ``eco/eco_patch.py`` pairs
           registers that synthesis merged under another name (section 3)
370aeaf    ECO stage: a new cell's input on a base net takes the nearest
           buffered copy of that net; the patch writes the width check as a
           distance against the window
5075c89    Clock leaves: 8 loads free, each one more counts 100 um
cd900e5    ECO stage: each new flop is stitched again, within its chain,
           ahead of the chain's flop nearest its placed location
b6c41f7    Width check without a negation; estimated places inside a macro
           go to its nearest edge; nets that drive a macro input pull with
           the macro weight; the repair's buffers stand at the driving pin
=========  =================================================================

Bench, model check, mutants of all modules and of the changed modules
(seeds 1 to 5 and 1 to 2) and coverage ran on the patch of 2a6205a; the
results are in the verification plan, section 8.3. The netlist logic of
370aeaf and b6c41f7 is checked against the patched netlist by the patch's
simulation over 4,096 patterns and by sign-off's equivalence check; the
identity behind b6c41f7's compare (for a negative difference d, -d <= w is
~d < w) was also compared exhaustively over all widths and windows.

3 Registers merged under another name
=====================================

The patched RTL's synthesis kept ``u_ingest.insert_candidate[0][12]`` where
the netlist of ``bsu`` kept ``u_ingest.write_data0[21]``, and
``u_tile2_slot0.read1_issued`` where it kept ``u_tile2_slot1.read1_issued``:
equal registers that synthesis merges, keeping one name. ``eco_patch.py``
refused the netlist (2 registers of the start database missing). It now
pairs each such register with the one register of the changed netlist,
absent from the start database and of the same Yosys cell kind, whose next
state equals its own over 4,096 patterns with the pair's outputs made one
(a register with a load enable reads its own output), and renames it. Both
pairs were found. On a copy of the changed netlist with the D input of
``insert_candidate[0][12]`` tied to 0, the pairing failed and the patch
stopped with "1 registers of the start database are not in the netlist",
as it should. The pairing rests on simulation, not on a proof; sign-off's
equivalence check of the final netlist covers the result.

4 Runs
======

=====  =========  ==================================================================
Run    Commit     What ran
=====  =========  ==================================================================
E15    2a6205a    stage-U patch, ECO stage, route and repair at 8 threads; sign-off
                  of slack, clocks and electrical
E16    (tree)     E15 with the buffered copies; stage only (stopped for E17)
E17    370aeaf    stage with the copies and the distance form; route stopped for E18
E18    (tree)     E17 with the 8-load leaves (5075c89), route and repair at 8
                  threads; sign-off of slack, clocks and electrical
E19    cd900e5    E18 with the scan chains stitched again; stage only
E20    b6c41f7    stage only: the width check without a negation, places out of
                  macros, macro-input weights
E21    (tree)     F15's routed block repaired with one repeater for each new net
                  left over (b7b0ab6 without its base-net sizing); sign-off of
                  slack, clocks and electrical
F15    c0fdb95,   make signoff from a clean clone of c0fdb95 at 8 threads; the
       b6c41f7    clone was brought to 5075c89 and then cd900e5 during the base
                  revision's steps, and its changed-revision steps were stopped in
                  their route and run again with b6c41f7 (section 6)
F15b   b7b0ab6    F15's changed-revision steps again with b7b0ab6's repair, from
                  F15's routed block; stopped during its sign-off run (section 6)
=====  =========  ==================================================================

"(tree)" runs ran the working tree between the commits named; their
scripts are those of the next commit but for the change that commit adds.

5 Results on F14's block
========================

=====================================  ============  ============  ============
Figure                                 F14           E15           E18
=====================================  ============  ============  ============
Patch gates and flops                  303, 36       189, 32       209, 32
Stage: cells added                     353           232           245
Changes used (of 400)                  400           400           397
Nets over the limits after sizing,     about 170,    143, 168      141, 155
changes left (repair pass 1)           47
Setup func ss (ns)                     -1.153        -0.484        +0.312
Hold ff (ns)                           +0.042        +0.040        +0.046
Slew pins over, ss / tt / ff           694 / 392     198 / 92      252 / 68
                                       / 194         / 48          / 8
Capacitance pins over, ss / tt / ff    15 / 4 / 2    4 / 3 / 2     2 / 2 / 2
Clock-pin slew at tt                   155.3 ps,     167.2 ps,     143.8 ps,
                                       10 pins       10 pins       none over
=====================================  ============  ============  ============

E15 and E18 were judged by ``signoff run signoff/bsu_eco.toml --only
slack,clocks,electrical`` on their final databases (E18: the setup and
clock checks failed only on their stale pending rows).

E15's worst setup path ran from ``u_buffer_ctrl.engine_buffer[0]`` into the
base endpoint ``u_halo_engine.u_match[1]``: the patch's window and threshold
selects had joined the base's decode of the engine buffer (a ``nor2_8``),
whose net then carried 207 fF at 1.15 ns of slew. E18's copies moved those
loads to the decode's buffered copies. E15's clock misses were a leaf of one
load that took 9 new flops (0.278 ns at ss, section 2 of 5075c89).

In E18, 50 of the 139 nets over the limits after sizing were scan hops into
or out of new flops (cd900e5), the dout1[0] net of ``u_tile0_slot0`` carried
254 fF because its mux was estimated inside the SRAM and legalized 480 um to
the side, the din0[0] gate of ``u_tile2_slot0`` stood 616 um from its pin
(1.67 ns), and the repair's buffer for a dout1[0] net stood at the SRAM's
origin rather than at its pin (b6c41f7). Stage figures of the trials that
stopped at the stage:

=====================================  ============  ============  ============
Figure (stage log)                     E17           E19           E20
=====================================  ============  ============  ============
Cells added by the patch               241           241           220
Inputs moved to a nearer copy          56            56            45
Flops stitched again                   n/a           17            16
Largest legalization move (um)         474.2         474.2         11.6
Setup before repair (ns)               -2.986        -2.799        -2.157
Setup on the stage's routes, sized     +0.018        +0.227        +0.027
Cells added by the stage               245           244           225
=====================================  ============  ============  ============

6 Run F15
=========

F15 ran ``make signoff`` from a clean clone of c0fdb95 at 8 threads. The
base revision took 1 h 11 min to its GDS (beside the trials above) and gave
**SIGNOFF PASS bsu: 29 passed** (not applicable: lock, frozen, levels,
faults, record); its final database and DEF equal run F14's byte for byte,
and every own step of the base revision passed (scan shift of the final
netlist 8 of 8 chains, the four-state check, the clock report, the flow's
timing, the floorplan and density checks, the port-trace comparison and the
hand-off views). During those steps the clone was brought to 5075c89 and
then cd900e5, which change only ``eco/``, ``doc/`` and
``signoff/bsu_eco.toml``, files that no step of the base revision reads.
Its changed-revision steps started with cd900e5; they were stopped in their
route once b6c41f7 was committed, the clone was brought to b6c41f7, and
the changed-revision steps of ``make signoff`` (``eco-signoff``,
``eco-check``, ``eco-check-fails``, ``eco-scan-shift``, ``eco-handoff``)
were run in it one after the other, as ``make signoff`` runs them.

The changed revision of b6c41f7 on F15's block:

=====================================  ===================================
Figure (changed revision, F15)         Value
=====================================  ===================================
Patch                                  188 gates and 32 flops; 2 merged
                                       registers paired
Stage                                  220 cells added by the patch, 225
                                       with the stage's repair, 3 removed,
                                       2,311 nets routed again; 45 inputs
                                       on nearer copies, 16 flops stitched
                                       again, 6 places moved out of
                                       macros, largest legalization move
                                       11.6 um
Route                                  0 markers
Repair pass 1 (flow's timing)          -2.919 ns as routed; 131 nets over
                                       the limits after sizing, 54
                                       buffers on base nets, 38 new nets
                                       repaired, 39 left; -0.072 ns
Repair pass 2 (flow's timing)          +0.209 ns; 51 nets over after
                                       sizing, 14 changes left
Finishing stage                        +0.201 ns, hold +0.038 ns
Sign-off setup func ss / tt / ff       +0.201 / +2.268 / +2.950 ns
Sign-off hold ss / tt / ff             +0.357 / +0.098 / +0.038 ns
Shift setup ss                         +2.612 ns
Clock-pin slew at tt                   140.9 ps, none over
Port registers (func, ss / tt / ff)    0.350 / 0.177 / 0.109 ns
Slew pins over ss / tt / ff            147 / 24 / 10
Capacitance pins over ss / tt / ff     1 / 0 / 0 (147 fF against
                                       102.5 fF)
Antenna nets, markers, DRC, LVS        0, 0, 0, clean
Cells added / resized / moved          396 / 0 / 1, 3 removed (397 of
                                       400)
Power, IR drop                         85.17 mW, 0.21%
Verdict                                SIGNOFF FAIL, 27 passed; failed
                                       only on the pending rows for setup
                                       and clocks, under which nothing
                                       failed; electrical open
=====================================  ===================================

``eco-check`` (7 macros, 48,462 met4 supply shapes, 32 new flops on
existing leaves, chains of 770, 770, 770, 769, 769, 769, 769 and 154), its
failing copy, the scan shift of the changed netlist (8 of 8 chains intact)
and the hand-off views passed or were written. The setup and clock rows
were then removed from ``signoff/pending`` and the slew and capacitance
rows given F15's figures (458d3ed).

Of the nets over the limits at ss (the SRAM address pins, which sign-off
holds to 0.5 ns, left aside), 35 are driven by new cells at their largest
drive with 1 or 2 new loads far away, 7 are base nets with one new load
(a scan hop or a read of ``word``), and 4 are base nets with no new load
that the patch's route took round. The worst pins are antenna diodes on
the scan output of ``g_bank[0].u_cand_list.amplitude[20][10]``: its new
load sits on a buffer of the repair, but the rerouted base net carries
147 fF, and the diodes of the repair's last antenna round add to it.

Run F15b tried one buf_6 halfway for each new net that sizing leaves over,
in place of ``repair_design`` on that net, and sized base drivers whose
nets have no new load (b7b0ab6). Pass 1 then left no net over the limits
with 357 of 400 changes, but sign-off read 149, 84 and 39 slew pins at ss,
tt and ff and one capacitance pin (trial E21 without the base sizing: 160,
88 and 39): the halfway repeaters of the longest nets were over the limit
themselves. The repair of b6c41f7 came back (458d3ed), F15b's outputs were
put aside, and F15's changed revision of b6c41f7, kept aside while F15b
ran, was put back in the clone; its files are those that the changed
revision's steps of 458d3ed build, since 458d3ed differs from b6c41f7 in
``eco/`` by a comment only.

``signoff run signoff/bsu.toml --release`` on F15's base layout gave
**SIGNOFF PASS bsu: 30 passed** (lock not applicable in the clone).
``signoff run signoff/bsu_eco.toml --release`` on F15's changed layout,
with the pending list of 458d3ed, gave **SIGNOFF FAIL bsu_eco: 30 passed;
failed: electrical** (not applicable: lock, levels, faults). Every check
but the electrical one passed, slack and clocks included, and the electrical
check failed only where its two pending rows stand, since a release run
admits no open row. ``runs/signoff.csv`` holds the figures that F15's
sign-off runs recorded.

7 Limits and weaknesses
=======================

* The limit of 400 changed cells binds the electrical repair. After sizing,
  each base net that drives new loads over the limits costs a buffer, and
  each new net that sizing cannot mend costs about four repeaters (E18: 24
  such nets took 90 changes).
* The stage moves a new flop within its chain by distance alone; the chains'
  lengths stay, but the hop's hold is left to the hold repair.
* Trials and F15 ran at 8 threads, E15 to E20 on F14's block; F15's base
  block equals F14's, so its changed revision starts from the same database.
