.. ==========================================================================
.. design_review.rst
.. Review findings against the block plan
.. ==========================================================================

==============================
Spoonsel-BSU design review
==============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below gives its failing case, severity, the fix now in the block specification
and the test or run that covers it. Runs named ``+test=NAME`` are runs of the
top-level testbench.

The plan of the changed revision ``bsu_eco`` (block specification, sections
14 and 15) was reviewed in the same way. Its findings start at DR-19, and the
runs that cover them are those of the changed revision's testbench
(verification plan, section 8).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A walk that stepped through all 49 positions, inside the tile or not,
       gave a candidate at row 10 followed by one at row 0 a first real read
       24 cycles after the last update, against 4 allowed.
     - Medium
     - The walk is clipped to the tile in stage S (16 to 49 pixels), so its
       first and last cycles access the array (specification 6.1, 6.4).
     - ``+test=edges``, with the turnaround assertion of the engine in
       every run
   * - DR-2
     - With ``pc_ready`` feeding only a register, the output register loaded
       the same value whether or not a word was taken, so the link carried
       one word every two cycles or lost or repeated words.
     - Medium
     - ``pc_ready`` enables the output register's load in the same cycle,
       with a skid buffer behind it (specification 7).
     - ``+test=workload`` (one word a cycle), ``+test=backpressure``
   * - DR-3
     - A return removed by one candidate was written back as live by a
       later candidate at another range whose walk did not match it.
     - Medium
     - Removed is sticky. Removed and empty returns are never changed, and a
       kill is sent only on the change from live to removed (specification
       6.1).
     - ``+test=sticky``
   * - DR-4
     - A threshold applied at either the ingest or the engine start of a tile
       gave one tile old saturation flags and new removals.
     - Medium
     - A tile record holds the thresholds, the width window and the origin,
       copied when the buffer starts filling. Table writes are taken only
       while stopped (specification 4.2, 9).
     - ``+test=config``
   * - DR-5
     - The planned forwarding mux could never be selected, because the next
       update of a return comes at least seven cycles later.
     - Low
     - No forwarding mux. An assertion checks every read against the
       pending writes (specification 6.4).
     - Pending-write assertion in every run, closest repeat in
       ``+test=edges``
   * - DR-6
     - A ring reset cleared bundled data while the core's synchronizer
       already held the request, so the core applied address 0, data 0.
     - High
     - Bundled data, read data and macro address and data registers take no
       reset. Port and macro-select registers take a synchronous reset
       (specification 10.1).
     - ``+test=reset_sweep``, which resets in each cycle of a transfer
   * - DR-7
     - After a core reset alone the ring-side copy of the configuration
       still showed the programmed values.
     - High
     - One copy of the configuration, in the core. Ring accesses are
       commands, and a sticky core-reset bit asks software to reload
       (specification 9, 10.2).
     - ``+test=core_reset``, ``+test=ring_reset``
   * - DR-8
     - After a core reset in mid-frame the output carried no tile or frame
       identity, so later tiles were misplaced.
     - Medium
     - The point-cloud word carries tile start and frame start, and ingest
       discards records until a frame start after a reset (specification
       4.1).
     - ``+test=core_reset``
   * - DR-9
     - The 14 by 10 tile grid on a 19-pixel step reaches x = 268 and y = 192,
       past the array, and indexed the zone map out of range.
     - Medium
     - Off-array pixels arrive empty and the zone position is limited to the
       array (specification 1, 6.2).
     - ``+test=frame``
   * - DR-10
     - Entries of 40 bits made two banks of 96 about 32,000 cells.
     - Medium
     - Entries hold amplitude, position and live (24 bits). Range and width
       come from the candidate's own word (specification 5, 6.1).
     - Cell count at the first synthesis, in the run records
   * - DR-11
     - A scan enable held constant in both modes is never timed, and
       ``scan_out`` had no budget in ``func``.
     - Medium
     - Only ``test_mode`` is held in ``shift``, and ``scan_en`` is a timed
       input there. ``scan_out`` is cut in ``func`` with a written reason.
     - ``signoff run --early`` in both modes, in CI
   * - DR-12
     - The ring node did not fit a 60 um channel between macros.
     - Low
     - The ring node and the south pin group stand in the part of the south
       edge that is free of macros (specification 12.2).
     - The ring region of the placement script, and the placed picture and
       density check of run P3
   * - DR-13
     - Port-1 pins lie on three macro edges, not one.
     - Low
     - Strips and side channels are sized for address, select and clock
       pins as well as read data (specification 12.2).
     - Global-route congestion of the first routed trial
   * - DR-14
     - The last candidate of a tile, selected with its live bit cleared,
       left the bank empty. The bank was released and refilled by tile n+2,
       and the old candidate's kill then cleared a new entry at the same
       position.
     - High
     - A bank is released only when no entry is live and the last write and
       kill of its last candidate have completed (specification 5).
     - ``+test=kill``, ``+test=workload``
   * - DR-15
     - In the changed revision, a return kept for its width could be reduced
       to amplitude 0, which reads as an empty return.
     - Medium
     - A kept return keeps an amplitude of at least 1 (specification 14).
     - The reference model's revision flag, and the changed revision's own
       testbench cases
   * - DR-16
     - Back-to-back ring commands overran the single handshake, so a word
       could be lost or changed while the core captured it.
     - High
     - A command that arrives while another is outstanding is discarded and
       flagged as overrun. Every command sets done when complete, and
       software waits for it (interface 4.3).
     - ``+test=kill``, which also covers register access and overrun
   * - DR-17
     - An asynchronously asserted reset cleared ingest at once while
       ``pk_ready`` stayed high for two more edges, so records were taken into
       logic in reset.
     - High
     - Every control register of a domain takes the synchronized reset as a
       synchronous reset, the port registers one edge before the rest, and
       clock gates open during reset (specification 10.1).
     - ``+test=core_reset``, ``+test=reset_sweep``, ``make reset-ports``
   * - DR-18
     - An overlap pixel left the block in two tiles with different results
       and no rule to combine them.
     - Medium
     - The interface specification gives the merge rule (section 3.3), and
       the reference model checks a merged frame.
     - Reference model self-check
   * - DR-19
     - Removal threshold 64, window 0, candidate width 10, list amplitude
       2000 and coefficient 2048 give a scale of 1000. A matching neighbour
       of width 12 and amplitude 1000 was written with amplitude 0,
       attenuated set and removed clear: a return that looks emptied and is
       no longer eligible. The floor was taken from the subtraction's select
       of 0, which the halo rule gave only for a larger scale.
     - High
     - The floor acts whenever the scale is equal to or larger than the old
       amplitude, which is when the new amplitude is 0. Stage U tests the
       new amplitude for zero and ORs the floor into amplitude bit 0
       (specification 6.1, 15.2, 15.6, 15.7). The first fix compared the
       scale with the old amplitude in stage M and registered the result in
       ``u_floor``; that compare missed setup on the routed changed
       revision (run F14) and was replaced.
     - Case ``window`` in ``+test=sticky`` of the changed revision, whose
       generator also requires a floor that misses the equal case to change
       an output word; model self-check
   * - DR-20
     - The plan added registers only in ``bsu_regs`` and
       ``bsu_halo_engine``. In the netlist of ``bsu`` the tile macros'
       ``din0[0]`` pins are tied, since both writers of bit 0 were constant,
       and the port-1 capture register of bit 0 and the engine's copy were
       removed for want of a load. The attenuated bit would never reach or
       leave the macros, so ``pc_data`` bits 0 and 32 stay 0 and the bit is
       not sticky. The register table also listed the tile records of
       ``bsu_buffer_ctrl`` against its own text.
     - High
     - Every netlist change is listed by module, including the six port-0
       bit-0 gates and the six port-1 capture flops: 36 flops and about 270
       cells at the review, 32 flops and about 210 cells since the width
       check and the floor moved to stage U. The chains and the cell budget
       are recounted (specification 15.7, 15.8).
     - Cases ``window`` and ``window_wide``, whose expected words need the
       bit written, read back and output; equivalence of the ECO netlist
       with the patched RTL in the changed revision's sign-off
   * - DR-21
     - The outcome of a ``WIDTH_WINDOW`` write near a tile start was given
       by the cycle of the tile start, which the ports do not show. It
       depends on the command's crossing and on when a buffer becomes
       free.
     - Medium
     - A rule at the ports for the window and the thresholds: a write whose
       done is seen before the first record of tile n is transferred applies
       to tile n, a write sent after its third record does not, and between
       them either value holds for the whole tile (interface 6.1). The rule
       counts records on the peak-record link, since a buffer can be freed
       and refilled while its last words still wait for ``pc_ready``.
     - ``+test=config``, which changes the window and both thresholds
       between tiles and accepts one setting for each tile
   * - DR-22
     - With a removal threshold of 0, a saturated return of 4000 and a
       coefficient of 4095 (scale 3999) bring a saturated neighbour of 3000
       to amplitude 0. It is neither removed nor killed and is walked with
       3000, while the plan called such a return empty, never a candidate
       and all zeros. With thresholds of 0 and 64 in two tiles, the overlap
       merge gives amplitude 0 with attenuated set.
     - Medium
     - The documents now state what the RTL of ``bsu`` does, which is
       unchanged: a return brought to 0 keeps its range, width and flags, is
       never updated again, and a saturated one stays live and walks with
       its list amplitude. All zeros applies to empty returns from the
       extractor and off-array pixels, and the merge outcome is stated
       (specification 3.3, 6.1, interface 3.2, 6.1, 6.2).
     - Case ``threshold_zero`` in ``+test=sticky`` of the changed revision;
       model self-check of both revisions
   * - DR-23
     - New flops stitched next to their nearest scan flop land on the one
       or two chains whose strips hold the engine, which grow 12 to 24 flops
       longer than the others.
     - Low
     - The new flops are shared among chains 0 to 6 so that their lengths
       still differ by at most one flop (specification 15.8).
     - Scan shift simulation of the changed revision's final netlist
   * - DR-24
     - The plan said that the rule adds one gate behind the threshold
       compare and no path to the recurrence. It adds an AND on removed and
       kill, an AND-OR on the attenuated bit and an OR into amplitude bit 0,
       which is on the recurrence.
     - Low
     - The U-stage endpoints and the added gates are named, and the slack of
       ``bsu`` is to be recorded from its sign-off run (specification 14,
       15.6).
     - Setup at the slow corner in the changed revision's sign-off
   * - DR-25
     - The room kept for the ECO covered the engine and the ring node, but
       its cells land in ``bsu_regs``, the tile records and beside the tile
       macros' port-0 pins and port-1 capture registers.
     - Low
     - The five areas are named, and the ECO stage places each new cell
       within 100 um of what it connects to (specification 14).
     - Placement density around the five areas, recorded by the physical
       ECO run
   * - DR-26
     - "Limited to 31" could mean the table index or the stored amplitude.
     - Low
     - The clipped count that indexes the table is limited to 31, and the
       stored amplitude is not (specification 4.3).
     - ``+test=workload`` and ``+test=frame``, with clipped counts up to 30
       and 40
