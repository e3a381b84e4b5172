.. ==========================================================================
.. verification.rst
.. Spoonsel-BSU verification plan and status
.. ==========================================================================

==================================
Spoonsel-BSU verification
==================================

1 Approach
==========

The reference model in ``model/`` is written from the block specification and
computes every point-cloud word of a tile bit for bit, in the engine's update
order. Its generator writes the test cases under ``tests/cases/``, which hold
the ring writes that configure the block, the peak records and the expected
point-cloud words. The self-checking top-level testbench ``tb/bsu_tb.sv`` is
written from the specification, drives the cases through the block's ports
only, and compares every output word with the expected file. It ends each run
with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

The sign-off command runs the testbench on the RTL (``bench``), and later on
the netlists (``gatesim``), for coverage and for mutants. The project's own
checks cover the rest, as listed in section 4. CI (``make ci``) runs
``bench``, ``coverage`` and ``mutants`` on the RTL at every change, and
``gatesim`` runs at sign-off, once the netlists exist.

2 Testbench runs
================

The twelve runs are listed below. Every run also checks the pass-through of
each ring byte; that ``pk_ready``, ``pc_valid`` and ``ring_out_valid`` are low
after every edge of their clock that follows, by two edges, one that sampled
the matching reset low (assertion edge 3 of the block specification, section
10.1, on; in test mode, from the first clock edge at which the reset pin is
low); that ``pk_ready`` is high after release edge 3; and the counters and
``STATUS`` at its end. The bench sees the pins only, so the edge at which the
logic behind a port takes the reset is checked by ``make reset-ports``
(section 4). The turnaround and pending-write assertions of the
engine are active in every run.

=========================  =====================================================================
Run                        Content
=========================  =====================================================================
``workload``               Sustained workload, 10 tiles with full lists, ``pc_ready`` high.
                           Prints ``FIGURE tile_cycles`` and checks one word a cycle in a tile
``backpressure``           Random ``pk_valid`` gaps and bursty ``pc_ready``. No word lost or
                           repeated, output held while ``pc_ready`` is low
``frame``                  A whole frame of 140 tiles, last tile column and row, off-array
                           pixels, three zones, a ghost in an overlap band. Then the
                           ``removal_frames`` case after a core reset: a frame and ten tiles
                           of the next, with 16 candidates a tile whose walks remove every
                           other return, so that ``REMOVE_COUNT`` reads 135,787 (bit 17 set)
``edges``                  Candidates on every tile edge and corner, the closest repeat
                           (k+1 at k + (6, 6)), two saturated returns in one pixel
``sticky``                 A removed return walked again by a candidate at another range.
                           Then the ``framing`` case: a wrong tile-start bit alone in
                           mid-tile and at pixel 0, recovery at the next frame start, and
                           ``pc_ready`` held low at each tile's end
``overflow``               List overflow at a run of equal amplitudes, an all-saturated
                           tile, a tile with no candidate. Then the ``list_order`` case
                           after a core reset: two tiles of 30 candidates, in which the
                           compare of the last insertion with list entry 27 of each bank
                           turns on amplitude bit 6 alone
``config``                 Threshold writes at random cycles during traffic, each tile
                           accepted under one setting only. Table, zone map and halo model
                           writes while running are refused and read back unchanged
``kill``                   Register defaults and field widths, read-only and unlisted
                           addresses, a cut packet, pass-through, overrun. Candidates killed
                           before selection, and a bank refilled while the last candidate of
                           its previous tile still walks. Then the ``kill_compare`` case, in
                           which every list entry of both banks sees a kill that differs
                           from its position in one pixel bit. A framing error in mid-tile
``core_reset``             Core reset in mid-traffic. Commands refused during it, sticky
                           core-reset bit, defaults read back, halo model kept, output
                           resumes at a frame start. Access in the first cycle after release
``ring_reset``             Ring reset in mid-traffic. Core output unchanged, ring status
                           cleared, configuration kept. Access in the first cycle after
                           release. Then test mode with the block stopped: pass-through, a
                           ring reset in mid-packet and a core reset, each acting from the
                           first edge at which its pin is low. Defaults and halo model are
                           read back once test mode is cleared
``reset_sweep``            Minimum-length resets (200 ns) of the ring, the core and both,
                           starting at each ``clk`` cycle 0 to 63 of a write transfer, from
                           random traffic. The register and halo word hold the old value,
                           the new value or the default, never another
``reset_sweep +seed=2``    As above with another ``ring_clk`` phase
=========================  =====================================================================

The cases ``list_order`` and ``removal_frames`` do not come from the model's
generator. The testbench writes their records and expected words itself,
from the halo rule (block specification, section 6.1), with every candidate
outside the walks of the others, so that each return is updated by walks
that are known in advance. In ``list_order`` each walk meets only the other
slot of its own pixel, at offset (0, 0), and leaves it well above the removal
threshold. In ``removal_frames`` every return has the range and width of the
candidates of its tile. Both cases give the same words in both revisions.

3 Review findings
=================

Each review finding has its covering test or run in the review table. The
directed cases for the findings are generated by the model's generator, which
fails if a case stops showing the feature it was built for.

4 Own checks
============

The project's own checks are listed below. Each is seen to fail on a
deliberate fault, kept under ``tests/faults/`` or named in the table.

==========================  =================================================  ==============================
Check                       What it shows                                      Deliberate fault
==========================  =================================================  ==============================
``make model-check``        Reference model self-checks, including the         Altered expected word
                            overlap merge and the changed revision's rule
``make xcheck``             Four-state simulation in Icarus. No control        ``pc_valid`` without reset
                            output is unknown after each reset
``make trace-compare``      Every port cycle for cycle over the sustained      ``pk_ready`` one cycle late
                            workload against the RTL before timing work
``make reset-ports``        On the RTL of both revisions, with ``LIST_DEPTH``  The domain's logic reset at the
(``eco-reset-ports``)       64 and 128: 40 core and 40 ring resets of minimum  port registers' edge, as a
                            length at random phases of a full-rate record,     two-stage scheme does,
                            word and ring-byte stream; ``pk_ready``,           ``tests/faults/
                            ``pc_valid`` and ``ring_out_valid`` low in the     reset_ports_late.patch``
                            cycle before every edge at which ingest, the       (``reset-ports-fails``)
                            drain or the ring node takes the reset, read from
                            the units' reset inputs
``make scan-shift``         Every chain of a netlist shifts intact, the        A scan input tied low, two
(``scan-shift-final``)      chains hold every flop, and no chain ends on a     scan inputs swapped, a chain
                            synchronizer first stage; prints each chain's      cut after a first stage
                            last flop                                          (``scan-shift-fails``)
``make check-floorplan``    Placed design and flow settings against the        Bad pin side and orientation
                            floorplan and scan targets
``make clock-report``       Skew and insertion of each clock in each mode at   The placed database, without a
                            each corner on the routed block, starting          tree (CI step
                            utilization; fails where a macro clock pin stands  ``clock-report-fails``); run
                            more than 0.5 ns from the registers' mean          F4's routed block, macro pins
                                                                               up to 1.594 ns late at ss (run
                                                                               once, route record section 20)
``make clock-report``       Also insertion and spread of each register group   The same faults; the group
(groups)                    and the list-bank-to-engine skew, on each          table was read on F6's routed
                            corner's extraction with the kit's rules           block (1.342 ns at ss)
``make flow-timing``        The flow's extracted setup, TNS and hold in each   Missing parasitics of a corner
                            mode at each flow corner, each mode in a session   (``SPEF_PREFIX`` of no file),
                            of its own with its own constraints                run once by hand
Electrical classes          Sorts sign-off's slew and capacitance misses into  A report line that does not
(``electrical_classes``)    classes by net (SRAM, clock, scan or reset,        parse and a pin that is not in
                            antenna diodes, detoured, long, other)             the database, run once by hand
==========================  =================================================  ==============================

5 Mutants
=========

The sign-off mutant run draws 30 mutants over all modules and 20 more in
control logic. The first run left seven survivors. Five were answered with
the ``kill_compare`` and ``framing`` cases and a ``pc_ready`` hold at each
tile's end, and the run then caught 29 of 30 and 19 of 20. The two survivors
below remain. A run of ``make THREADS=6 mutants`` on the working tree with the
phases added to ``frame``, ``overflow`` and ``ring_reset`` (section 2) again
caught 29 of 30 and 19 of 20, with the same two survivors. The phases answer
survivors of other draws (section 8.3).

=====================================================  ==========================================================
Mutant                                                 Reason it survives
=====================================================  ==========================================================
``bsu_ingest``, pending-insertion term of the          The term is implied by the other two terms of the idle
pipeline-idle condition stuck at 1                     condition. Insertions of a tile's last pixel hold the
                                                       last-pixel flag until their final cycle, insertions of
                                                       any other pixel leave ingest mid-tile, and a framing
                                                       error clears them on the edge that ends the frame. No
                                                       input sequence changes an output
``bsu_cdc_handshake``, the core side's synchronized    With a command launched on the ring edge where the ring
ring reset stuck at 0                                  reset rises, the design drops the command and the mutant
                                                       executes it. The interface specification allows both
                                                       outcomes for a ring reset during a transfer, and the
                                                       other effects end while a minimum-length ring reset is
                                                       still asserted
=====================================================  ==========================================================

6 Coverage
==========

The sign-off coverage check counts the lines and branches of the RTL reached
by all twelve runs together. A run of that check alone (``make THREADS=6
coverage``) on the working tree with the phases of section 2 measured the
figures below, against a bar of 90% for each. No exclusion is used.

==========  ==========================  ===
Measure     Reached                     Bar
==========  ==========================  ===
Lines       99.65% (574 of 576)         90%
Branches    98.99% (294 of 297)         90%
==========  ==========================  ===

The three points that no run reaches are listed below with their reason. The
reset bypass of ``bsu_reset_sync`` in test mode is now reached by
``ring_reset``.

===========================================  ==================================================
Point                                        Reason
===========================================  ==================================================
``bsu_cdc_handshake``, a response arriving   Needs a ring reset released within the two-stage
while the core sees the ring reset           synchronizer delay of a response, which no run times
``bsu_regs``, saturation of the removal      Takes about 2^24 removals
count
``bsu_regs``, zone index past the zone map   The index 8 (y div 32) + (x div 32) of a 256 x 192
                                             array never exceeds 47, the last of 48 entries
===========================================  ==================================================

CI runs the check as ``make coverage``. The step fails on a sign-off verdict
of FAIL, which is given when either figure is below its bar, when an
exclusion matches nothing, or when the check cannot run. The step ``make
coverage-fails`` raises both bars to 100% in a copy of the configuration and
must see the check fail on the points above.

7 Not covered
=============

The items below are not covered by any run so far.

* Saturation of ``DROP_COUNT``, ``REMOVE_COUNT`` and ``FRAMING_ERRORS`` and the
  wrap of ``TILE_COUNT``, which take about 2^24 events.
* Counter bits 18 to 23, and bit 17 of every counter but ``REMOVE_COUNT``,
  which ``removal_frames`` takes to 135,787.
* Shift mode in the RTL testbench, which holds ``scan_en`` low. ``test_mode``
  is set only in the test-mode phase of ``ring_reset``, which judges the
  resets and the ring node. The scan shift simulation runs on the placed and
  final netlists instead, and checks only that a pattern passes through each
  chain.
* The changed revision's width rule in gate-level runs, which wait for the
  changed revision's routed netlist. Its RTL runs are in section 8.
* The outcome of the core-reset bit after both resets end together, and of the
  done bit after a ring reset cuts a command, which the specification leaves
  open.

8 Changed revision
==================

8.1 Sources and runs
--------------------

The testbench, model and case generator of ``bsu_eco`` are those of ``bsu``
with the patches in ``eco/``. ``make eco-sources`` (with ``eco/eco.mk``
included in the Makefile) copies the sources of ``bsu`` into
``build/bsu_eco/src``, applies the patches, and fails if any hunk needs an
offset or fuzz. It then writes the changed revision's cases into the copy with
the generator's ``--eco`` option, and the patched testbench reads them from
there. The sign-off configuration of the changed revision,
``signoff/bsu_eco.toml``, names the patched copies.

The testbench keeps the twelve runs of section 2 under the same names, since
the sign-off command allows no more. Every base case is played with expected
words from the model's width rule. Its ring writes set ``WIDTH_WINDOW`` to 2
before the run bit, which keeps every feature that the generator requires of
the base cases (the release hazard, the closest repeat, the overlap ghost,
the removals of the sticky case) while many updates below the threshold
become attenuations. In the workload case the model removes 1,274 returns and
attenuates 1,012, where ``bsu`` removes 2,286.

The runs that gain content are listed below. The other runs change only in
their expected words.

================  ==================================================================
Run               Added in ``bsu_eco``
================  ==================================================================
``workload``      Prints ``FIGURE tile_cycles`` (``bench_tile_cycles``), held to
                  13,000. No candidate of this case is killed in either revision,
                  so the engine walks the same candidates and the figure equals
                  that of ``bsu``
``frame``         The frame is sent a second time right behind the first, so
                  ingest meets a frame start while in frame. No framing error,
                  280 tiles drained
``sticky``        The cases ``window``, ``window_wide`` and ``threshold_zero``
                  (section 8.2), after the ``sticky`` and ``framing`` cases
``config``        The alternative writes also change ``WIDTH_WINDOW`` from 2 to 15,
                  so the window and both thresholds change between tiles at a
                  random record, with the next tile start held until the writes
                  are done. Each tile must match one setting. The amplitude table
                  and zone map are read back after loading, and again after a
                  second load at the end, highest entry first
``kill``          ``WIDTH_WINDOW`` reads 0 after reset, 0x00000F after a write of
                  0xFFFFFF and 6 after a write of 6, and is written back to 0
                  before the cases. A write after a read leaves the read data
                  unchanged
``core_reset``    ``WIDTH_WINDOW`` is written with 9 during traffic just before the
                  core reset and reads 0 after it. The reset cuts the traffic
                  before a tile that took the new window reaches the output
================  ==================================================================

8.2 Cases
---------

Three cases are generated for ``bsu_eco`` only. Their halo model has the same
word at every offset, so that each scale is known: a coefficient of 2048 (the
scale is half the list amplitude) with a range window of 2, or 4095 for
``threshold_zero``. The amplitude table is 0, so a candidate's list amplitude
is its measured amplitude.

==================  ======  ======================================================
Case                Window  Features
==================  ======  ======================================================
``window``          0       A matching return one bin wider than the candidate,
                            whose scale exceeds its amplitude, and one two bins
                            wider whose scale equals it. Both leave with
                            amplitude 1, attenuated set and removed clear
                            (review findings DR-15 and DR-19)

                            Width differences of 0 (removed) and 1 (attenuated),
                            with the return narrower and wider than the candidate

                            A return attenuated to amplitude 1 and removed by a
                            later candidate of its own width. It leaves with
                            removed and attenuated set, and ``REMOVE_COUNT``
                            counts it once

                            An attenuated return attenuated again by a later
                            candidate of another width

                            A saturated return attenuated by a brighter candidate
                            and still walked, with its list amplitude

                            The closest repeat (k+1 at k + (6, 6)), with the
                            shared pixel attenuated by the last update of k and
                            removed by the first update of k+1

                            Both slots of one pixel in one update, one removed
                            and the other attenuated, with one kill. Both are
                            candidates, and only the attenuated one walks
``window_wide``     15      Width differences of 15 (removed) and 16 (attenuated)
                            on both sides, with candidates of width 0, 30 and 63,
                            so that the compare is tested at both ends of the
                            width range

                            A return kept at a difference of 16 and removed by a
                            later candidate 4 bins from its width
``threshold_zero``  0       A removal threshold of 0. A saturated return and a
                            plain one are brought to amplitude 0 with their
                            range, width and flags kept and no floor. The
                            saturated one still walks with its list amplitude
                            (review finding DR-22)
==================  ======  ======================================================

The generator fails if a case stops showing one of its features, and it
requires every attenuated return that is not removed to leave with an
amplitude of at least 1. It also requires the three cases together to give
other words, or another ``REMOVE_COUNT``, under each fault below, applied to
the model's rule.

* The rule of ``bsu``
* A window compare that removes only below the window, not at it
* The width difference taken in one direction only, either way
* Widths plus the window summed in 6 bits, so that the compare wraps
* No amplitude floor
* A floor only where the scale is larger than the amplitude
* A floor with a removal threshold of 0
* An attenuated bit that a later update clears
* A kill and a count for an attenuation

An attenuated return cannot be lowered and stay at or above the threshold,
since its amplitude is already below it (block specification, section 15.3).
No case holds that outcome.

8.3 Results
-----------

The results below come from the changed revision's runs, each started as
``make THREADS=4`` with the target named and ``eco/eco.mk`` included
(``make -f Makefile -f eco/eco.mk`` where it is not). A seed is given as
``ECO_MUTANT_SEED=N``. The rows marked † come instead from runs with
``THREADS=6`` on the working tree that adds the phases of section 2 to
``frame``, ``overflow`` and ``ring_reset``. A figure before the phases is
that of the same draw on the same tree without them.

=====================================  =========================  ==============================================
Check                                  Target                     Result
=====================================  =========================  ==============================================
Testbench †                            ``eco-bench``              16 of 16 items pass, ``bench_tile_cycles``
                                                                  3,526, as in ``bsu``
Mutants over all modules               ``eco-mutants``            29 of 30 and 19 of 20 caught, the draw and
                                                                  the two survivors of section 5
Mutants over all modules, seed 2 †     ``eco-mutants``            28 of 30 and 20 of 20 caught (one of the 20
                                                                  by a hang), 26 of 30 before the phases
Mutants over all modules, seed 4 †     ``eco-mutants``            29 of 30 and 18 of 20 caught (one more of
                                                                  the 20 proved equivalent), 27 of 30 before
                                                                  the phases
Mutants of the changed modules         ``eco-mutants-changed``    29 of 30 and 20 of 20 caught
Same, seeds 2 to 5                     ``eco-mutants-changed``    30 and 20, 29 and 19, 29 and 19, 29 and 18
                                                                  caught
Coverage †                             ``eco-coverage``           Lines 99.65% (577 of 579), branches 99.00%
                                                                  (296 of 299), the three points of section 6
Model                                  ``eco-model-check``        16 self-checks and 12 cases pass
=====================================  =========================  ==============================================

These figures come from runs at commit 2a6205a, where the width check and
the floor moved to stage U (block specification, section 15.6); the draws
differ from those of the earlier form, whose lines they no longer meet.

The default draw is that of ``bsu`` and reaches no line of the patch. The
target ``eco-mutants-changed`` therefore draws from ``bsu_halo_engine``,
``bsu_regs`` and the top alone, in a copy of the configuration that keeps
every other module as written. Over its five seeds the draws hit both
compares of the width check, the floor where amplitude bit 0 takes it, the
candidate's width select, the amplitude and attenuated bit written in stage
U, and the write and read decode of ``WIDTH_WINDOW``. All were caught but
the read decode, which was proved equivalent. No draw reached the terms of
the floor itself (the zero test and the nonzero threshold), so no mutant
shows that the bench sees a fault there; the cases of section 8.2 that need
the floor run on the RTL in the bench, and the generator shows that the
model's faults of the floor change their outputs.

The first draws left survivors in logic of ``bsu`` that the patched testbench
now reaches: a write decode of one amplitude table entry (answered by reading
both tables back after loading them in ascending and in descending order), a
frame start met while in frame (the frame sent twice) and the read data after
a write. Four more are caught by the phases that both revisions run (section
2): the equal term of amplitude bit 6 in the compare with entry 27 of bank 1
(seed 2) by ``list_order`` in ``overflow``, the test-mode bypass of the ring
reset inverted (seed 2) and its ``rst_n`` inverted (seed 4) by the test-mode
phase of ``ring_reset``, and bit 17 of the read mux stuck at 0 (seed 4) by
``removal_frames`` in ``frame``. The survivors that remain are listed below.
None is in logic that the patch changes.

==========================================================  ===================================================
Mutant                                                      Reason it survives
==========================================================  ===================================================
``bsu_cdc_handshake``, ``ring_idle`` stuck at 1 (seed 2)    It shows only when a command ends at the node while
                                                            the ring side still sees the acknowledge of a
                                                            command cut by a ring reset. The reset drops the
                                                            request at its first edge, the core lowers the
                                                            acknowledge within four ``clk`` cycles, and the
                                                            ring side sees it fall within three ``ring_clk``
                                                            cycles. A command needs the four cycles of the
                                                            shortest ring reset and six more bytes. No input
                                                            within the reset rule (block specification,
                                                            section 10.1) changes an output
``bsu_buffer_ctrl``, reset value of ``drain_bank`` stuck    The drain pointer steps over the three FREE
at 1 (seed 2)                                               buffers in three cycles after reset and stops at
                                                            buffer 0, bank 0, before any tile can drain
``bsu_halo_engine``, bit 1 of ``zone_step`` inverted        The four zones are looked up in another order and
                                                            all four are loaded, so the walk is unchanged
``bsu_halo_engine``, the load condition of ``tile_zone``,   After ``tile_ready`` the same zone is written again
``row_last`` or ``column_first`` (seeds 3 to 5)             or a register is loaded again with the value that
                                                            it holds
``bsu_halo_engine``, the clamp of the last zone row         It acts only on row 21 of the last tile row, which
(seed 5)                                                    lies past the array and holds no return
``bsu_regs``, the zone map's clock gate always enabled,     No output uses the extra loads or reads
and the halo model's port 0 always selected (seed 5)
``bsu_sram``, ``csb1`` of the slot 1 macro of buffer 2      The stuck pin drives the macro's ``csb1`` and the
stuck at 0 (``eco-mutants``, seed 4)                        read tracking register, so the macro reads at
                                                            ``tile_addr1`` and its capture register loads in
                                                            every cycle. The engine uses that register only in
                                                            stage M of a walk of buffer 2, after a read at the
                                                            same address that the design issues as well, and
                                                            every extra word is replaced before such a use. An
                                                            extra read that meets a port-0 write of its address
                                                            leaves the write intact in the macro model, and
                                                            only the read data is undefined. No output changes
``bsu_halo_engine``, the own-word condition of              ``column_first`` is then loaded in every cycle but
``column_first`` inverted, and ``!r_valid`` stuck at 1 in   the own-word cycle, from ``cand_pixel``, which
``pipe_empty`` (``eco-mutants``, seed 4, control)           changes only at a select. The first walk row has at
                                                            least four pixels, so the register holds the
                                                            current candidate's value before the first row end
                                                            reads it. ``r_valid`` is high only in the cycle
                                                            after ``a_valid``, and a walk keeps ``a_valid``
                                                            high for the own word and at least 16 neighbours,
                                                            so ``m_valid`` is high whenever ``r_valid`` is high
                                                            and ``a_valid`` low. A reset clears every stage bit
                                                            together. Neither mutant changes an output
==========================================================  ===================================================

The reasons of the three seed-4 rows rest on reading the RTL and the mutated
netlist, not on a proof. For the engine row, the two facts it uses (``m_valid``
is high whenever ``r_valid`` is high and ``a_valid`` low, and ``column_first``
holds the candidate's first column at every row end of the mutant's walk) were
proved with a model checker on a scratch model of the engine that is not kept
in the repository, and a direct equivalence check of the mutant engine did not
finish. The row of ``bsu_sram`` rests on the SRAM's simulation model, in which
a read and a write of one address leave the write intact. The block
specification, section 3.1, gives only undefined read data for that case.

8.4 Own checks
--------------

The changed revision's own checks, and the bad input on which each is seen to
fail, are listed below.

=========================  ===============================================  ============================================
Check                      What it shows                                    Deliberate fault and its target
=========================  ===============================================  ============================================
``make eco-sources``       The patches apply to the frozen sources without  A base file edited under the RTL patch,
                           offset or fuzz                                   ``tests/eco_faults/base_edited.patch``
                                                                            (``eco-sources-fails``)
Case generator, run by     Every case shows its features, and every fault   A model without the amplitude floor,
``make eco-sources``       of section 8.2 changes the cases' outputs        ``tests/eco_faults/model_no_floor.patch``
                                                                            (``eco-cases-fails``)
``make eco-model-check``   Model self-checks of both rules, and every       One bit of an expected word of ``window``
                           generated case rerun through the model           changed (``eco-model-check-fails``)
=========================  ===============================================  ============================================

8.5 Run in part
---------------

``make eco-early`` runs ``signoff run --early`` on the changed revision's
synthesized netlist in CI. It passes but for the two scan false paths of the
func mode, which fail as matching no path on the netlist, whose chains are
not yet stitched; ``signoff help early`` says that exception matching is
left unjudged there, so the item stands in ``signoff/pending`` as a ``tool:``
row, and the base revision's early run on its stitched placement, with the
same constraints, stands in.

On the routed changed revision of run F17 (the release run of 873523c,
whose changed layout equals run F15's, run record F17), sign-off's ``equiv`` (6 of 6 items), ``frozen`` (8 of 8),
``gatesim`` (24 of 24), ``rtl`` (7 of 7) and the layout checks passed,
``make eco-check`` passed and ``make eco-check-fails`` saw the check fail on
the damaged copy (a macro moved and a new flop, ``cand_width[0]``, on a
clock net of its own), and the scan shift of the final netlist found all 8
chains intact. The electrical check stays open (README, open items).

The changed revision's patch step (``eco/eco_patch.py``) pairs registers
that synthesis merged under another name with those of the start database
by their next state over random patterns. On a copy of the changed netlist
with the D input of one such register tied to 0 the pairing failed and the
patch stopped, as it should (run record E15, section 3); this was run by
hand once and is not a make target.