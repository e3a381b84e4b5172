.. ==========================================================================
.. spec.rst
.. Spoonsel-BSU block specification
.. ==========================================================================

=====================================
Spoonsel-BSU block specification
=====================================

1 Design
========

Spoonsel-BSU is the retroreflector blooming suppressor of the flash-lidar
receiver. It takes the two strongest returns of each pixel from the histogram
peak extractor, finds saturated returns, subtracts the modelled lens halo of
each saturated return from the returns around it, and streams the cleaned
pixels to the point-cloud builder with a flag word for every return.

The block is one flat level, ``bsu``, in sky130hd. Its core clock ``clk`` runs
at 75 MHz (13.333 ns) and its register ring clock ``ring_clk`` at 20 MHz,
asynchronous to ``clk``. It holds seven ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros of 512 words by 32 bits.

The sensor array is 256 by 192 pixels. The extractor sends it as 14 by 10
tiles of 22 by 22 pixels on a 19-pixel step, so neighbouring tiles overlap by
three pixels. Tile ``t`` of a frame lies in tile column ``t mod 14`` and tile
row ``t div 14``, and its origin is at 19 times each. The last tile column
reaches x = 268 and the last tile row y = 192. The extractor sends the pixels
past the array as empty pixels.

At 30 frames per second the block has 17,857 cycles for each tile. This
specification budgets 13,000 cycles between the starts of successive output
tiles under full load.

2 Units and data flow
=====================

Data enters at the west edge and leaves at the east edge. The units are listed
below in data-flow order.

==================  ======================  ================================================
Unit                Module                  Function
==================  ======================  ================================================
Ingest              ``bsu_ingest``          Skid buffer on the peak-record link, tile and
                                            frame framing, saturation flag, amplitude
                                            estimate, tile writes, list insertion
Buffer control      ``bsu_buffer_ctrl``     Buffer and bank rotation, tile records, port-0
                                            multiplexing of the tile macros
Candidate list      ``bsu_cand_list``       One bank of ``LIST_DEPTH`` sorted entries, kill
                    (two instances)         compare, first-live select
Halo engine         ``bsu_halo_engine``     Candidate sequencing, own-word read, clipped
                                            walk, halo model read, scale, update,
                                            write-back, kill broadcast
Drain               ``bsu_drain``           Tile read-out, point-cloud word, output
                                            register and skid buffer
Ring node           ``bsu_ring_node``       ``ring_clk`` domain. Byte pass-through, packet
                                            decode, command handshake, read-data and status
Core registers      ``bsu_regs``            ``clk`` domain. Configuration, status, counters,
                                            amplitude table, zone map, halo model port 0
Infrastructure      ``bsu_sram``,           Wrappers of the macros, clock gates and
                    ``bsu_clock_gate``,     synchronizers
                    ``bsu_sync``,
                    ``bsu_reset_sync``,
                    ``bsu_cdc_handshake``
==================  ======================  ================================================

``LIST_DEPTH`` is the only sizing parameter. It lies between 64 and 128 and is
set from the first synthesis so that the block comes nearest 36,000 cells.
Section 13 records the value chosen.

3 Memories
==========

3.1 Macro use
-------------

All seven macros are instances of ``bsu_sram``. Port 0 reads and writes, port
1 only reads. Every macro input is driven from a register or from a register
through a port multiplexer, and every read is captured in a register with no
logic ahead of it. A read and a write of one address in the same cycle give
undefined data, and the design never relies on one.

The instances and their contents are listed below.

=====================================  ===================================  ====================================  ==================
Instance                               Content                              Port 0                                Port 1
=====================================  ===================================  ====================================  ==================
``u_tile0_slot0`` to                   Tile buffer b, return slot s         Ingest write, halo write-back, drain  Halo engine read
``u_tile2_slot1``                                                           read
``u_halo_model``                       Halo model                           Ring load and read-back               Halo engine read
=====================================  ===================================  ====================================  ==================

3.2 Macro timing
----------------

A macro registers its inputs on the rising clock edge, then reads or writes
the array at the next falling edge. Read data is valid about 0.5 ns after that
falling edge and is captured at the following rising edge. A request whose
register is loaded at the end of cycle t is therefore at the macro pins in
cycle t+1, reaches the array at the falling edge in t+2, and its read data is
registered at the end of t+2.

3.3 Tile word
-------------

A tile macro holds one return per word, at the word address equal to the
pixel index ``p = 22 * row + column`` (0 to 483). Words 484 to 511 are never
accessed. The stored word is also the return field of the point-cloud word.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
31:22    range         Range bin, as received
21:9     amplitude     Estimated amplitude (13 bits), reduced by halo updates
8:3      width         Pulse width in bins, as received
2        saturated     The return was saturated at ingest
1        removed       The return was removed by a halo update
0        attenuated    Reserved, always 0 in this revision
=======  ============  =====================================================

A return whose amplitude is 0 is empty. An empty return from the extractor is
written with all 32 bits 0.

3.4 Halo model word
-------------------

The halo model holds one word for each lens zone and neighbour offset, at the
address ``{zone[2:0], dy + 3, dx + 3}`` where dy and dx run from -3 to 3.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
11:0     coefficient   Halo coefficient, an unsigned fraction of 4096
17:12    window        Range window in bins
31:18    spare         Written as loaded, ignored by the engine
=======  ============  =====================================================

Addresses with dy or dx equal to 7 in their offset fields are never read by
the engine. The halo model is not cleared by any reset.

3.5 Register files
------------------

The amplitude table (32 entries of 13 bits) and the zone map (48 entries of
3 bits) are register files in ``bsu_regs``. Both return to 0 on a core reset.

4 Ingest
========

4.1 Framing
-----------

A peak record carries one pixel. Its tile start bit marks pixel 0 of a tile
and its frame start bit marks pixel 0 of tile 0 of a frame. Ingest counts 484
pixels for each tile and 140 tiles for each frame, and takes the tile column
and row of the origin from its tile count.

After a core reset, and after a framing error, ingest is out of frame. It then
accepts and discards records until a record with frame start set, which it
takes as pixel 0 of tile 0. A record whose tile start or frame start bit
disagrees with the count is a framing error. It is discarded, the framing
error counter is incremented, the tile being filled is abandoned and its
buffer and bank are freed, and ingest goes out of frame.

4.2 Tile start
--------------

Ingest starts a tile only when the run bit is set, the buffer ``n mod 3`` is
FREE and the bank ``n mod 2`` is free, where n counts the tiles started since
the core reset. The pixel 0 record waits in the skid buffer until then, and
``pk_ready`` falls once the skid buffer is full. A cleared run bit takes effect
at the next tile start, so a tile that has started always fills completely.

When a tile starts, buffer control copies the saturation threshold, the
removal threshold, the width-window field, the origin and the frame-start bit
into the tile record of that buffer. Ingest, engine and drain use the record of
the tile that they work on, so a configuration write takes effect from the next
tile that starts filling and every tile is processed with one setting.

4.3 Returns
-----------

Each of the two returns in a record is handled alike. The return is empty if
its amplitude is 0, and is then stored as an all-zero word. Otherwise it is
saturated if its clipped count is greater than the tile's saturation
threshold. The stored amplitude of a saturated return is the larger of its
measured amplitude and the amplitude table entry indexed by the clipped count,
limited to 31. The stored amplitude of any other return is its measured
amplitude.

Ingest writes both slots of the pixel through port 0 in one cycle.

4.4 List insertion
------------------

Each saturated return is inserted into the tile's bank with its amplitude,
pixel index and slot. Insertion takes one return a cycle, slot 0 first. A
pixel with two saturated returns takes two cycles, and ingest accepts no
record in the second.

5 Candidate list
================

A bank holds ``LIST_DEPTH`` entries of 24 bits: amplitude (13), pixel index
(9), slot (1) and live. Entries are kept in rank order. Rank is by descending
amplitude, and among equal amplitudes the earlier insertion ranks higher. Since
insertion follows raster order with slot 0 first, the earlier return ranks
higher.

When the bank is full, a new return that is not brighter than the last entry
is dropped, and otherwise the last entry is dropped and the new return is
inserted. Either way the drop counter is incremented.

While a bank is active, it compares each kill broadcast by the engine (at most
two a cycle, each a pixel index and slot) with every entry and clears the live
bit of an entry that matches. The engine's select is the live entry of the
highest rank. Selecting an entry clears its live bit.

A bank is released, and its buffer passes from HALO to DRAIN, only when it has
no live entry and the engine has completed the last write and kill broadcast
of its last candidate. A new tile therefore never receives a kill of an old
tile.

6 Halo engine
=============

6.1 Halo rule
-------------

For each candidate in rank order, the engine reads the candidate's own word,
then walks its 7 by 7 neighbourhood in raster order (dy from -3 to 3, and dx
from -3 to 3 within each dy) over the part that lies inside the tile. For each
neighbour pixel it reads both slots and the halo model word of the candidate's
zone at that offset, and updates each slot as follows.

The candidate's own return is never updated by its own walk. The other slot of
its pixel is an ordinary neighbour. A slot is eligible if it is not the
candidate's own return, its amplitude is not 0 and its removed bit is clear.
An eligible slot matches if the absolute difference between its range and the
candidate's range is at most the window of the halo word. The scale is the
candidate's list amplitude times the coefficient, shifted right by 12. For a
matching slot the new amplitude is the old amplitude less the scale, or 0 if
the scale is larger. The slot is removed if it matches and its new amplitude
is below the tile's removal threshold. A removed slot keeps its new amplitude
and has its removed bit set. Its position is broadcast as a kill to the
active bank, and the removal counter is incremented.

A slot that is not eligible, or does not match, is left unchanged. Removed is
therefore sticky, and an empty slot stays empty. A slot whose amplitude
reaches 0 without being removed (with a removal threshold of 0) is empty from
then on.

The candidate's amplitude is its list amplitude, the estimate made at ingest.
Its range and width are those of its own word when its walk starts.

6.2 Zone
--------

The zone of a candidate is taken from the zone map at its array position.
The engine reads the zones of the (at most four) zone-map cells that a tile
touches when it starts the tile, so the lookup stays off the turnaround.
The position ``x = origin_x + column`` is limited to 255 and ``y = origin_y +
row`` to 191. The zone map index is ``8 * (y div 32) + (x div 32)``.

6.3 Pipeline
------------

The engine runs one neighbour a cycle, for both slots at once, through the
stages below.

=======  =================================================================
Stage    Work
=======  =================================================================
S        Select the first live entry and register its amplitude, pixel
         and slot
A        The port-1 address registers hold the own word's address in the
         first cycle, while the clipped walk bounds and the zone are
         computed, and each neighbour's address with its halo model address
         after it. The macros register them at the end of A
R        Array read at the falling edge, read data registered at the end of R
M        Scale, range match of both slots, width difference, registered
U        Update of both slots, registered into the port-0 write registers
W        Port-0 write of changed slots, kill broadcast of newly removed slots
=======  =================================================================

6.4 Recurrence and turnaround
-----------------------------

Stage U is a read-modify-write whose result is the operand of the next update
of the same return. A walk touches each return once, so the next update of a
return belongs to a later candidate. With the last U of candidate k in cycle
t, W broadcasts in t+1 and the bank's live bits are cleared at the end of t+1.
S selects candidate k+1 in t+2 and its own-word read issues in t+3, so the
turnaround is 3 cycles against the 4 allowed. Since S reads live bits that
hold every kill up to cycle t, a candidate removed by that update is never
issued. The first neighbour read issues in t+4, and the first neighbour's U is
in t+7.

The write from U in cycle t reaches the array at the falling edge in t+2. The
earliest later read of the same return is for a U in t+7 and samples the
array at the falling edge in t+5. No forwarding path is built. An assertion in
the engine checks on every port-1 read that no write to the same macro and
address is held in stages R, M, U or W.

A candidate whose walk covers N pixels costs N + 6 cycles, from 22 (a corner,
16 pixels) to 55 (a full walk of 49).

7 Drain
=======

The drain unit reads a tile in raster order through port 0 of both slot
macros, one pixel a cycle, and forms the point-cloud word from the two stored
words, the row and column and the tile record's tile-start and frame-start
bits. ``pc_valid`` and ``pc_data`` come straight from the output register, and
``pc_ready`` enables its load in the same cycle. A skid buffer of three words
absorbs the two-cycle read latency, so the link carries one word a cycle while
``pc_ready`` is high. The buffer returns to FREE when the read of its last
pixel has been captured.

8 Tile flow and throughput
==========================

8.1 Buffers and banks
---------------------

Each tile buffer passes through the states below. Tile n uses buffer
``n mod 3`` and bank ``n mod 2``.

=======  ====  ===============================================================
State    Code  Meaning
=======  ====  ===============================================================
FREE     0     Empty, may start filling
FILL     1     Ingest is writing it, its bank takes insertions
WAIT     2     Filled, waiting for the engine
HALO     3     The engine works on it through its bank
DRAIN    4     The drain unit reads it out
=======  ====  ===============================================================

A filled buffer waits for the engine to finish the tile before it, so the
engine takes tiles in order. The drain unit likewise takes tiles in order.

8.2 Throughput
--------------

The engine sets the rate. A full list of 96 candidates with full walks costs
96 times 55, or 5,280 cycles, and 128 cost 7,040. Filling and draining overlap
the engine's work on other buffers. The largest gap between output tiles is
the engine's time for one tile plus a few cycles of hand-over, well inside the
13,000-cycle budget. The sustained-workload test measures it as the figure
``tile_cycles``, the largest number of cycles between the starts of successive
output tiles once the pipeline is full.

9 Register ring
===============

The ring is an 8-bit daisy chain with a valid strobe, on ``ring_clk``. The
node copies every byte from ``ring_in`` to ``ring_out`` one cycle later, and
acts on packets that carry its node address. The packet format, the ring node
status and the register map are given in the interface specification,
sections 4 and 5.

Every register access becomes one command that crosses to ``clk`` through one
four-phase request-acknowledge handshake with bundled data. Reads are split.
The read command crosses, the answer lands in the ring-side read-data register
with the done bit, and software reads it with a poll packet. A write also sets
done when it has been applied or refused. Software waits for done before it
sends the next command. A command that arrives while another is outstanding is
discarded, and the sticky overrun bit is set.

Writes to the amplitude table, the zone map and the halo model are applied only
while the block is stopped, which means the run bit is clear and all three
buffers are FREE. Such a write at any other time is refused.

10 Resets
=========

10.1 Reset scheme
-----------------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``, applied with both clocks running. Each reset passes through a
two-stage synchronizer in its own domain, and every control register of that
domain takes the synchronized reset as a synchronous reset. A reset therefore
asserts and releases on a clock edge and never cuts a port transfer or a macro
access inside a cycle. The clock gates of a domain are held open while its
reset is asserted.

Bundled handshake data, read data and the macros' address and data registers
take no reset. They hold their value until they are acknowledged or replaced,
so a transfer cut by either reset completes with its own data or not at all.

Each reset must be held low for at least four ``ring_clk`` cycles (200 ns). The
other domain then sees it through its own two-stage synchronizer.

10.2 Core reset alone
---------------------

While the synchronized ``rst_n`` is asserted, ``pk_ready`` and ``pc_valid``
are low and every buffer and bank is free. Tiles in flight are lost. The
configuration, the amplitude table, the zone map, the counters and the status
return to their defaults. The halo model keeps its contents. Ingest is out of
frame after the reset and resumes at the next frame start.

The ring node keeps passing bytes. It sets its sticky core-reset bit when it
sees the core reset, and answers every command that arrives while the core is
in reset as refused. A command in flight when the core reset is seen completes
as refused, unless its acknowledge was already seen.

10.3 Ring reset alone
---------------------

While the synchronized ``ring_rst_n`` is asserted, ``ring_out_valid`` is low,
the node drops any partial packet and clears its status. The core keeps running
with its configuration. A command in flight is either completed by the core
with its own bundled data or not executed at all. After the ring reset ends,
the node accepts a new command once the previous handshake has returned to
idle.

11 Modes, scan and clock gating
===============================

11.1 Modes
----------

The block has two modes, listed below.

========  ======================  ===========================================
Mode      Clocks                  Held inputs
========  ======================  ===========================================
func      clk 13.333 ns,          ``test_mode`` = 0, ``scan_en`` = 0
          ring_clk 50 ns
shift     clk 50 ns,              ``test_mode`` = 1; ``scan_en`` stays a
          ring_clk 50 ns          timed input
========  ======================  ===========================================

In ``shift`` the tester drives ``clk`` and ``ring_clk`` from one 50 ns
source in phase. No chain crosses clocks, and in a capture cycle the tester
pulses one clock only, so no data launches and captures between the two
clocks in one pulse: the crossing keeps the bounds of ``func`` (data bounded
against its request, no hold check between the clocks). The clock trees of
the two clocks differ by about 5 ns of insertion (sign-off run F1), so a
capture that pulsed both clocks together would break hold on the crossing. In ``test_mode`` the reset
synchronizers are bypassed so that the tester drives the resets, and every
macro is deselected.

11.2 Scan
---------

Every flip-flop is scanned. Chains 0 to 6 hold the ``clk`` domain and are
balanced in length, and chain 7 holds the ``ring_clk`` domain, so no chain
crosses clocks. No chain ends on the first stage of a synchronizer. The flow
replaces flops by scan flops and stitches the chains by location. In the RTL
``scan_out`` is tied low and ``scan_in`` is not read.

11.3 Clock gating
-----------------

Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind ``bsu_clock_gate``,
with their test enable on ``scan_en``. The gated groups are the entries of each
list bank, the amplitude table, the zone map, and the engine, ingest and drain
pipelines while idle. Each gate is also enabled while its domain's reset is
asserted.

12 Floorplan and clocking
=========================

12.1 Outline
------------

The outline is a 3:2 rectangle at 46% starting utilization, counted as the
standard-cell area of the synthesized netlist plus the macro area, over the
core area. The core lies about 10 um inside the die on each side.

The outline was fixed at RTL freeze from the areas below, measured on the
synthesized netlist of the frozen RTL (43,230 cells). The RTL files are
unchanged since commit 28a29c0, and the commit that records this table is
tagged ``rtl-freeze``. A later RTL change needs a reason
from a report, a review finding or a failing test.

=================================  ======================
Quantity                           Value
=================================  ======================
Standard-cell area                 292,637 um2
Macro area, 7 x 683.1 x 416.54 um  1,991,769 um2
Core                               2,733.78 x 1,814.24 um
Die                                2,754.32 x 1,836.21 um
Starting utilization               46.06%
=================================  ======================

12.2 Macro placement
--------------------

The six tile macros stand in two rows, slot 0 along the north edge (R0) and
slot 1 along the south edge (MX), with buffer 0 at the west, buffer 1 in the
middle and buffer 2 at the east. Port 0 (bottom edge and lower left edge) of
every tile macro then faces the central channel, and port-1 read data (top
edge) faces outward, with a strip of at least 40 um to the die edge. The
placer keeps logic out of these strips, since logic there has its fanout in
the central channel across a macro; repair buffers and the clock tree may use
them (trial T1 in the run records). Channels
between macros of a row are at least 60 um wide for the side pins. The central
channel holds ingest at the west end, the list banks and the engine in the
middle and the drain unit at the east end. The south row leaves about 600 um
of core width free at one end, where the ring node and the south pin group
stand.

``u_halo_model`` (R0) stands at the east end of the central channel, half way
between the rows, with a 60 um strip to the east core edge for its port-1
address pins. Its read data faces north and the engine lies to its west. It
is kept out of the x range of the middle column because there it would close
the way between the south row and the engine: the wires of the middle south
macro would have to pass over two macros, whose met1 to met3 and most of whose
met4 are blocked (run R3 in the run records).

12.3 Pins
---------

The peak-record link is on the west edge and the point-cloud link on the east
edge, between the top of the halo model and the north row. Beside the halo
model the point-cloud pins drew the drain unit's output registers into the
strip that carries the halo model's port-1 address pins, where one of its
clock nets took a detour of 810 fF (run F3). The clocks, resets, ring, test
and scan pins are on the south edge, in the part that is free of macros.

12.4 Power
----------

Signals use met1 to met4. The grid has met4 straps (vertical) and met5 straps
(horizontal), with a macro grid joining the macros' met4 rings to met5, and
the block's supply pins on met5. The static drop on each rail is within 3%,
with 3 mW for each macro.

12.5 Port budgets
-----------------

The port budgets count from the mean clock arrival at the registers. They
leave the internal paths below.

===========================  ===========  ==========================================
Path                         Budget       Internal time at 13.333 ns, 0.4 ns margin
===========================  ===========  ==========================================
``pk_data`` to skid buffer   8.7 ns in    4.2 ns, straight into a register
Register to ``pk_ready``     8.7 ns out   4.2 ns, straight from a register
``pc_ready`` to output       6.0 ns in    6.9 ns, one load enable
register
Register to ``pc_*``         6.0 ns out   6.9 ns, straight from a register
Ring ports                   20 ns        29.6 ns on ``ring_clk``
===========================  ===========  ==========================================

12.6 Clock tree and scan enable
-------------------------------

Sign-off holds every register on a port path, clock gates included, within
0.5 ns of the mean clock arrival of its clock's registers, at every corner.
The flow builds the trees as follows.

* A ``clkbuf_16`` beside each clock pin, and a second one half way to the
  tree's root where that is more than 600 um away.
* The clock gates whose registers lie on port paths (``u_ingest`` and
  ``u_drain``, the first of which is on a port path itself through
  ``pk_valid``) are copied before the tree is built, one copy for each group
  of at most 8 registers within 100 um, each copy beside its group and
  driving it without a tree. A copy takes the same clock, enable and test
  enable, so the function is unchanged. With a tree behind a gate, the gate
  and its registers stood about 2 ns apart at the slow corner; a copy and its
  group stand one gate delay (about 0.4 ns) apart.
* The tree builder then builds both trees, with sink clustering. Nets whose
  clock pins see more than 0.25 ns of slew are split, each macro clock pin
  gets its own buffer, and clock loads more than 400 um from their driver get
  a repeater half way.
* The builder's delay chain in front of the register tree is shortened
  while that tree lags the clock's mean.
* Port window: the port registers are taken in units (a gate copy with its
  group, or the port registers on one tree net) and brought towards 0.3 ns
  after and 0.4 ns before the mean at the slow corner (in run F4 they ended
  0.29 ns before to 0.35 ns after it at the tree, and sign-off read 0.381 ns
  at most on the routed block); routing made the latest unit 0.08 ns later
  in trial T5. A late unit loses the nearest delay
  buffer or repeater above it whose removal leaves every port unit below it
  within the bounds; an early unit gets a clock buffer of its own. Early
  units that block a removal take their buffer first.
* Macro balance: the macros' clock pins are brought within 0.25 ns of the
  registers' mean at the slow corner. The builder balances them with chains
  of delay buffers sized before the fixes above, so they ended 0.16 to 1.2 ns
  after the mean on run F4's tree and 0.945 ns after it on average at
  sign-off. A delay buffer or repeater whose subtree drives macro clock pins
  only is taken out, nearest the pin first, where every pin below it stays
  within the bound; a pin still late then has its own buffer moved one stage
  up the tree, a pass at a time; an early pin gets a buffer in front of its
  own. Registers keep their arrivals but for the load that a moved buffer
  adds to a tree net. The target is the window that sign-off gives the port
  registers: every macro clock pin within 0.5 ns of the registers' mean in
  each mode at each corner, which the project's clock report checks on the
  routed block.

``scan_en`` drives every scan flop and clock gate. The flow builds its net as
a tree of ``buf_8`` cells, loads grouped by location in groups of at most 24,
each level allowed four times the span of the one below, and times it against
the core clock with a budget of 4 ns, tighter than the 20 ns of the shift
mode, so that setup and hold repair see its paths. Left to electrical repair,
its net became a chain of about 40 buffers, 28 ns at the slow corner (run F3).

13 Sizes and margins
====================

A list entry costs about 105 cells and each bank's select about 1,800, so two
banks of 96 entries come to about 23,500 cells of the planned 36,000. The
values measured at the first synthesis, and the ``LIST_DEPTH`` chosen from
them, are recorded in the run records.

14 ECO provision
================

The planned functional change adds a pulse-width window to the removal rule.
The base revision provides for it as follows.

* The attenuated bit is reserved in the stored word and the point-cloud word,
  and is held at 0.
* The width-window register (4 bits) is reserved, reads as 0 and ignores
  writes. Its field is carried in the tile record.
* The candidate's width and both neighbour widths are registered in stage M.
* U-stage paths keep at least 2 ns of setup slack at the slow corner.
* Placement density around the engine and the ring node stays at or below 60%,
  measured in 100 um windows that hold a register of the unit. A window then
  keeps at least 3,200 um2 of free sites, room for the 400 cells of the change
  (about 7.5 um2 each) without moving others.

In the changed revision, a matching slot is removed only if its new amplitude
is below the removal threshold and its width differs from the candidate's
width by at most the width window. A matching slot that is below the threshold
but outside the window is kept with an amplitude of at least 1 and with its
attenuated bit set, so that it never becomes an empty return. A later
candidate may still remove it.
