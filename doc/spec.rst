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

A return of amplitude 0 from the extractor is empty, and is written with all
32 bits 0. A stored return can also be brought to amplitude 0 by halo updates
(section 6.1). It then keeps its range, width and flags, so its word is not all
zeros.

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
takes as pixel 0 of tile 0. Out of frame only the frame start bit is
examined. In frame, a record whose tile start or frame start bit disagrees
with the count is a framing error. It is discarded, the framing error counter
is incremented, the tile being filled is abandoned and its buffer and bank are
freed, and ingest goes out of frame. Saturated returns of the last two
records that are still waiting for insertion are discarded with the tile and
are not counted in ``DROP_COUNT``.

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
measured amplitude and an amplitude table entry. The entry is indexed by the
clipped count, and counts above 31 use entry 31. The stored amplitude of any
other return is its measured amplitude.

Ingest writes both slots of the pixel through port 0 in one cycle.

4.4 List insertion
------------------

Each saturated return is inserted into the tile's bank with its amplitude,
pixel index and slot, except those that an abandoned tile discards while they
still wait (section 4.1). Insertion takes one return a cycle, slot 0 first. A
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
the scale is equal or larger. The slot is removed if it matches and its new
amplitude is below the tile's removal threshold. A removed slot keeps its new
amplitude and has its removed bit set. Its position is broadcast as a kill to
the active bank, and the removal counter is incremented.

A slot that is not eligible, or does not match, is left unchanged. Removed is
therefore sticky, and a slot of amplitude 0 is never updated again.

With a removal threshold of 0 no slot is removed, and an update can bring a
slot to amplitude 0. The slot keeps its range, width and saturated bit in the
tile and in the point-cloud word, sends no kill and is not counted. A
saturated return in that state keeps its live list entry, so it is still
selected in rank order and walked with its list amplitude and the range and
width of its own word.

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
DRAIN    4     Released by the engine. The drain unit reads DRAIN buffers in
               tile order, so more than one can be in DRAIN.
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
two-stage synchronizer in its own domain and a third stage behind it. The
port registers of the domain (``pk_ready`` and ``pc_valid`` for ``clk``,
``ring_out_valid`` and ``ring_out_data`` for ``ring_clk``) take the output of
the second stage as a synchronous reset. Every other control register of the
domain takes the synchronized reset, which is asserted while the second and
the third stage both hold the reset and is released with the second stage.
So a port register takes a reset one edge before the logic behind it and is
released at the same edge, and no port shows ready or valid in the cycle
before an edge at which the logic behind it takes the reset. A reset asserts
and releases on a clock edge and never cuts a port transfer or a macro access
inside a cycle. The clock gates of a domain are held open while its reset is
asserted.

The edges, counted at the pins. Edge *n* of an assertion is the *n*-th edge of
the domain's clock that samples its reset low; edge *n* of a release is the
*n*-th edge that samples it high.

==================  ==========================================================
Edge                ``rst_n`` and ``clk``
==================  ==========================================================
Assertion, edge 3   ``pk_ready`` and ``pc_valid`` fall. A record or word
                    transferred at this edge is the last; the record is
                    discarded with the reset.
Assertion, edge 4   The ingest, buffer, engine, drain and register logic take
                    the reset, and go on taking it at every edge until the
                    release.
Release, edge 3     The first edge at which no register takes the reset.
                    ``pk_ready`` rises at this edge, so the first record can be
                    transferred at release edge 4.
==================  ==========================================================

==================  ==========================================================
Edge                ``ring_rst_n`` and ``ring_clk``
==================  ==========================================================
Assertion, edge 3   ``ring_out_valid`` falls. The node takes no byte from this
                    edge on: a byte at this edge or later is neither passed on
                    nor decoded.
Assertion, edge 4   The rest of the node and the ring side of the handshake
                    take the reset, and go on taking it until the release.
Release, edge 3     The first edge at which no register takes the reset. The
                    node drops bytes up to release edge 2 and takes the byte
                    at release edge 3, passing it on after that edge.
==================  ==========================================================

A pulse on ``rst_n`` or ``ring_rst_n`` shorter than the minimum below may reset
the port registers of its domain and not the logic behind them, and must be
followed by a reset of full length.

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
replaces flops by scan flops and stitches the chains by location: each chain
of ``clk`` takes a vertical strip of the core and snakes through it in bands
40 um high, along each band west to east and east to west in turn, so that a
register's scan input is fed by a neighbour (median hop about 20 um). In the
RTL ``scan_out`` is tied low and ``scan_in`` is not read.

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
synthesized netlist of the frozen RTL (43,230 cells). The floorplan stage
draws this outline as it stands; cells added by later RTL changes fill it,
and the stage reports the starting utilization that results (46.21% with
the third reset stages of section 10.1), which the floorplan check holds
to 46% +- 0.5. The frozen RTL is that of commit 28a29c0, and commit
389a8f6 records this table. A later RTL change needs a reason from a
report, a review finding or a failing test.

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
clock nets took a detour of 810 fF (run F3). The core clock ``clk``
enters on the south edge in the channel between the two south macros nearest
the core's centre, so that its trunk runs straight up into the central
channel. The ring clock, resets, ring, test and scan pins are on the south
edge, in the part that is free of macros.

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

The tree of ``clk`` is planned from the data flow. Nearly every register of
the core clock sits in the central channel between the macro rows, centred
near (1,330, 920) um, and the list banks, the engine, ingest, drain and the
register file exchange data every cycle. They are therefore built as one
population, each register one leaf stage below a common tree, so that a list
bank and the engine that it feeds share all of their clock path but the last
two stages.

* Entry and trunk: ``clk`` enters on the south edge in the 60 um channel
  between the two south macros nearest the core's centre (tile buffers 1 and
  2, x = 1,467 um). A ``clkbuf_16`` beside the pin drives the trunk straight
  up the channel, about 1 mm on met3 and met4, to the root at the centre of
  the leaf drivers. From the free part of the south edge the trunk was
  1.9 mm long and took three stages (run F6).
* Distribution: the tree builder's tree of ``clkbuf_16`` from the root to
  clusters of leaf drivers. Nets whose clock pins see more than 0.22 ns of
  slew at the slow corner are split, which keeps register clock pins near
  0.13 ns at the typical corner.
* Leaf drivers and clock gates: every register is driven by a leaf driver
  beside it, with no tree below. A gated register is driven by a copy of its
  unit's clock gate (``sdlclkp_4``), which stands at the centre of a group of
  at most 10 registers within 60 um, or 8 within 100 um on port paths. An
  ungated register is driven by a ``clkbuf_4`` with at most 10 registers
  within 100 um. A copy takes the gate's clock, enable and test enable, so
  the function is unchanged. With one tree behind each gate, the list banks
  were clocked up to 1.76 ns after the engine (run F6). A leaf driver or
  tree buffer whose registers all belong to the ring group stays inside the
  exclusive ring region with them: pushed out to its edge, one leaf buffer
  drove its register 345 um away (run F9). A clock buffer still over the
  split limit once legalized is sized up.
* Balance: each cluster is judged by the mean arrival at its registers at
  the slow corner and brought to the arrival that 85% of the clusters reach,
  an early cluster by a delay element in front of its driver and a late one
  by skipping a buffer that feeds it alone.
* Macros: the 14 SRAM clock pins each have their own buffer 4 um outside the
  macro edge, and are brought within 0.25 ns of the registers' mean (macro
  step below).
* Port registers: brought within the window that sign-off allows (port step
  below).
* Routing: every net above the leaf drivers uses met3 and met4. Clock nets
  keep the default width and spacing. A rule of twice the spacing was tried
  and taken off: on all 2,306 clock nets global routing kept some overflow
  and then took the rule off one net at a time, each time with another 50
  passes (trial T12), and on the 270 trunk nets alone the electrical repair
  after global routing stalled in the router's incremental passes (run F8).

The tree is built to the values below, at the slow corner, measured at the
register and macro clock pins.

=====================================  ===========================
Quantity                               Target
=====================================  ===========================
Insertion delay of ``clk``             about 4 ns or less
Skew of ``clk``                        0.6 ns or less
List bank to engine skew               0.3 ns or less
Macro clock pins                       within 0.25 ns of the mean
Port registers                         0.3 ns after to 0.4 ns before
                                       the mean
Clock-pin slew (typical corner)        below 0.15 ns
=====================================  ===========================

Two steps then set the port registers and the macro clock pins against the
registers' mean.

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

The plan estimated 36,000 cells at a ``LIST_DEPTH`` of 96, with a list entry
at about 105 cells and each bank's select at about 1,800. The block
synthesizes to 43,230 cells at ``LIST_DEPTH`` 64, counted as the flow's
synthesis reports them with the seven macros included, and this is the
corrected planned size. The units measured with the flow's synthesis, each
as its own top, are compared with the plan below (their sum exceeds the flat
count because the flat block shares the two banks' insertion and kill buses
and removes 43 registers across unit boundaries).

========================  ==========  ==================  =====
Unit                      Plan        Measured, depth 64  Ratio
========================  ==========  ==================  =====
Ingest                    2,500       2,022               0.81
Buffer control            1,500       1,441               0.96
Candidate lists (two)     23,500      32,466              1.38
Halo engine               3,500       3,579               1.02
Drain                     1,000       1,964               1.96
Ring node                 800         415                 0.52
Core registers            2,700       6,487               2.40
Macro wrappers, crossing  500         2,535               5.07
and reset synchronizers
========================  ==========  ==================  =====

The list banks came out larger than planned, at about 230 cells an entry
against 105, because the 13-bit insertion compare of each entry maps to
about 70 cells and every entry bit carries a three-way AND-OR selection of
the entry above, the new return and its own value. The core registers, the
drain and the macro read-capture registers came out larger as well, since
the flow excludes enable flip-flops and each of the 2,144 bits with an
enable carries its own hold multiplexer, about 2,800 cells in the block.
Logic balancing before mapping and the buffers inserted for fanout add a
further 4,900 cells.

Sign-off's cell ceiling of 72,000 is the specification's allowance, twice
the 36,000-cell estimate. The synthesis script alone moved the count by
about 13% (38,959 cells with the first script and 43,905 with the later one
at depth 64), and the script and the list depth together by about half
(51,254 and 58,151 cells at depth 96), as the run records show.

14 ECO provision
================

The planned functional change adds a pulse-width window to the removal rule.
The base revision provides for it as follows.

* The attenuated bit is reserved in the stored word and the point-cloud word,
  and is held at 0.
* The width-window register (4 bits) is reserved, reads as 0 and ignores
  writes. Its field is carried in the tile record.
* The RTL registers the candidate's width in stage M and carries both
  neighbour words into stage U. It also keeps the path of the attenuated bit
  from the engine's write registers through the port-0 multiplexers into the
  tile macros, and from their port-1 capture registers back into the engine.
  Synthesis removes the candidate's width and that whole path, since each of
  their registers has a constant input or no load in this revision. Section
  15.7 lists them.
* The U-stage endpoints of the engine (``write_data0``, ``write_data1`` and
  ``kill_valid``) keep at least 2 ns of setup slack at the slow corner. Their
  measured slack is to be recorded from the sign-off run of ``bsu``.
* The cells of the change are placed in five areas: around the engine, the
  core registers, the tile records of buffer control, the port-0 data pins of
  the six tile macros and the port-1 capture registers of those macros. The
  placement of ``bsu`` keeps the density around the engine and the ring node
  at or below 60%, measured in 100 um windows that hold a register of the
  unit, which leaves at least 3,200 um2 of free sites in each window. The ECO
  stage places each new cell in free sites within 100 um of the registers or
  pins that it connects to, and the physical ECO run records the placement
  density around each of the five areas.

The changed revision and its rule are given in section 15.

15 Changed revision
===================

15.1 Revisions
--------------

The block is delivered in two revisions with the same ports, macros and
floorplan. The base revision ``bsu`` is the design of sections 1 to 14. The
changed revision ``bsu_eco`` adds the width rule below and differs from
``bsu`` only where this section says so. It is made by a functional ECO on the
routed database of ``bsu``. Its RTL, testbench and model changes are kept as
patches in ``eco/``, which ``make eco-sources`` applies to a copy of the
sources. The RTL, scripts and results of ``bsu`` therefore stay as they are.

15.2 Width rule
---------------

The rule acts in stage U on a slot that matches the candidate (section 6.1)
and whose new amplitude is below the tile's removal threshold. Such a slot is
removed only if the absolute difference between its width and the candidate's
width is at most the tile's width window. Otherwise it is kept and
attenuated. Its amplitude is written as the larger of the new amplitude and 1,
its attenuated bit is set and no kill is sent. The new amplitude is 0 whenever
the scale is equal to or larger than the old amplitude, and the floor of 1
then keeps the kept slot from reading as a return brought to 0.

Both widths are the 6-bit pulse widths of tile words. The candidate's width is
that of its own word when its walk starts, as for its range. The slot's width
is that of the word read for this update. For both slots, stage U compares
the two widths from the word as registered in ``u_word``, beside the
subtraction, and finds the floor by a zero test of the new amplitude.

The update of a matching slot in stage U is given below. A slot that is not
eligible or does not match is not written, as in ``bsu``.

===============================  ======================  =======  ==========  ====
Matching slot                    Amplitude written       Removed  Attenuated  Kill
===============================  ======================  =======  ==========  ====
At or above the threshold        New amplitude           0        As read     No
Below, width within the window   New amplitude           1        As read     Yes
Below, width outside the window  Larger of the new       0        1           No
                                 amplitude and 1
===============================  ======================  =======  ==========  ====

The window runs from 0 to 15 bins. At 0 only a slot of exactly the
candidate's width is removed, and a difference of 1 keeps it. At 15 a
difference of 15 removes the slot and a difference of 16 keeps it. The
difference is taken over the whole width range without wrap (widths 0 and 63
differ by 63), so no window value gives the rule of ``bsu`` for every pair of
widths.

With a removal threshold of 0 no new amplitude is below the threshold, and
the rule and its floor never act. A slot brought to amplitude 0 then keeps its
range, width and flags and is never updated again, as in ``bsu`` (section
6.1).

15.3 Later updates
------------------

The attenuated bit is sticky. An attenuated slot stays eligible, because its
amplitude is at least 1 and its removed bit is clear, so later candidates
update it under the same rule. Its amplitude is already below the tile's
removal threshold, so every later update that matches it finds the new
amplitude below the threshold as well. A later candidate whose width lies
within the window removes it, and the slot then carries both the removed and
the attenuated bit. A later candidate of another width attenuates it again,
and the floor holds its amplitude at 1 or more. An attenuated slot that is not
removed therefore never reaches amplitude 0.

An attenuated saturated return sends no kill, so its list entry stays live. It
is selected in rank order and walked with its list amplitude and with the
range and width of its own word.

15.4 Counters
-------------

``REMOVE_COUNT`` counts the kills of stage W, as in ``bsu``, and only a
removal sends a kill. An attenuation is not counted, and a slot that is
attenuated and later removed counts once, at its removal. The block keeps no
count of attenuations, which are seen in the point-cloud words only.

15.5 Window setting
-------------------

``WIDTH_WINDOW`` is a read-write register of 4 bits that a core reset sets to
0. Writes are accepted while running, as threshold writes are. Buffer control
copies the register into the tile record at the tile start (section 4.2), and
the engine uses the copy of the tile in HALO for every update of that tile, so
every tile is processed with one window. Which tile a write reaches depends
on the crossing of the command and on when a buffer becomes free, neither of
which the ports show. The interface specification, section 6.1, gives the
outcome at the ports, by the same rule as for the thresholds.

15.6 Timing and updates that meet
---------------------------------

The rule changes the inputs of the U-stage endpoints ``write_data0``,
``write_data1`` and ``kill_valid``. The removed bit and the kill take an AND
with the width match behind the threshold compare, and the attenuated bit
takes an AND-OR behind the same compare. Amplitude bit 0 takes an OR with
the floor, which is a zero test of the new amplitude behind the subtraction.
That bit is on the recurrence of section 6.4, since the next update of the
return reads it, and its path grows by the zero test and one gate after the
subtraction; in ``bsu`` that path has about 3.6 ns left at the slow corner.
The width check reads ``u_word`` and ``cand_width`` at the start of stage U
and is done before the threshold compare, so it adds no gate to the
threshold compare's path beyond the AND. Stage M gains nothing but the
candidate width's load.

An earlier form of the change made the width check and a floor compare of
the scale with the old amplitude in stage M and registered them in
``u_width_match`` and ``u_floor``. The floor compare sat behind the
multiplier of the scale, and on the routed changed revision it missed setup
at the slow corner by 1.153 ns (run F14), where stage U had the slack; its
two 13-bit compares also took about 120 of the 400 changed cells. Stage U
reads the same values a cycle later: ``cand_width`` changes only when an own
word leaves stage M, and an own word is never updated, so the word in stage
U always meets the candidate width of the walk that read it.

The attenuated bit travels in the tile word beside the amplitude, so the next
update of a return reads both as the previous update wrote them. The closest
two updates of one return are the last update of candidate k and the first of
candidate k+1 when k+1 lies at k + (6, 6). They are seven cycles apart, and the
word written by k reaches the array before k+1 reads it. No forwarding path is
added, and the pending-write assertion is unchanged.

Both slots of a pixel are updated in the same U cycle, and each follows the
rule on its own. One may be removed while the other is attenuated. Stage W
writes both in one port-0 write and broadcasts a kill for the removed slot
only.

The outcomes at the ports, including a ring write near a tile start, are
listed in the interface specification, sections 6.1 and 6.2.

15.7 Logic changes
------------------

The RTL change lands in ``bsu_regs`` and ``bsu_halo_engine``. The netlist
change reaches further, because the synthesis of ``bsu`` removed every
register and gate that carries the window or the attenuated bit. Ingest writes
bit 0 as 0 and the engine wrote a constant 0 there, so the bit-0 data
multiplexer in front of each tile macro folded to a constant and the macros'
``din0[0]`` pins are tied. The engine never read bit 0, so the port-1 capture
register of bit 0 and the engine's copy of the bit were removed for want of a
load. The ECO adds all of them to the frozen netlist. The changes are listed
below by module.

============================  ===============================================  ======  =====
Module                        Registers and gates added                        Stage   Flops
============================  ===============================================  ======  =====
``bsu_regs``                  ``cfg_width_window``, written and read at                4
                              0x003, with its write decode and read-back
``bsu_buffer_ctrl``           ``record_width_window``, one copy of 4 bits for  Record  12
                              each buffer, and the 3:1 multiplexer that
                              drives ``halo_width_window``
``bsu_buffer_ctrl``           Port-0 data bit 0 of each tile macro, the        W       0
                              engine's bit 0 in HALO and 0 otherwise (six
                              AND gates in place of the tie at ``din0[0]``)
``bsu_sram``, six tile        ``dout1_q[0]``, the port-1 capture register of   R       6
macros                        bit 0
``bsu_halo_engine``           Bit 0 of the buffer select of ``word[0]`` and    M       0
                              ``word[1]``
``bsu_halo_engine``           ``cand_width``, loaded with ``cand_range``       M       6
``bsu_halo_engine``           The width match, two 7-bit compares of each      U       0
                              slot's width in ``u_word`` against
                              ``cand_width`` and the window
``bsu_halo_engine``           The floor, a zero test of each slot's new        U       0
                              amplitude, a nonzero threshold and a width
                              outside the window
``bsu_halo_engine``           ``u_word[0][0]`` and ``u_word[1][0]``, the       U       2
                              attenuated bit as read
``bsu_halo_engine``           ``write_data0[0]`` and ``write_data1[0]``, the   W       2
                              attenuated bit written back
``bsu_halo_engine``           New inputs of ``write_data0[1]``,                W       0
                              ``write_data1[1]`` (removed),
                              ``write_data0[9]``, ``write_data1[9]``
                              (amplitude bit 0) and ``kill_valid``
Total                                                                                  32
============================  ===============================================  ======  =====

The drain needs no change. The port-0 capture register of bit 0 and
``pc_data`` bits 0 and 32 are in the netlist of ``bsu``, since synthesis
cannot see that the macros hold 0 there.

The patch writes the width check as the difference of the two widths
against the window, which equals the RTL's two compares of each width
against the other plus the window: for a difference d of 0 or more the match
is d <= window, and for a negative one -d <= window, which is ~d < window, so
the difference's bits are inverted by its sign and no negation is built (an
exhaustive comparison over all widths and windows agrees). The distance comes from registers at the
start of stage U, and the window, which comes through the tile record's
select, meets only a 4-bit compare; in run E15, with the RTL's form, the
window's path through the additions missed setup into amplitude bit 0 by
0.56 ns. Sign-off's equivalence check holds the patched netlist to the
patched RTL.

The slots' widths that stage U compares are the outputs of
``u_word[s][8:3]``, and the new amplitudes that the floor tests are the nets
at the D pins of ``write_data0[21:9]`` and ``write_data1[21:9]``, whose
registers keep their names in the frozen netlist. The ECO connects its logic
to those nets, so the subtraction is not copied.

15.8 ECO limits
---------------

Besides every target of ``bsu``, the ECO must meet the limits below.

* At most 400 instances are added, resized or moved. The sign-off check of
  the frozen design counts them as ``cells_added``, ``cells_resized`` and
  ``cells_moved``, and reports the cells removed as dead logic beside them.
* The macros, the power grid, the clock tree and the pins stay as placed and
  routed in ``bsu``. Sign-off holds the ports, the pins, their order, the
  outline, the clock tree and the two layers that carry only the grid (met5
  and via4) to the routed database of ``bsu``.
* Every new flop joins an existing clock leaf and an existing scan chain.

The added logic is estimated below by function, in cells of the flow's cell
list. Each flop with a load enable takes a multiplexer, since the flow does
not use enable flops.

=================================================================  =====
Function                                                           Cells
=================================================================  =====
Flops                                                              32
Load multiplexers of the 28 flops with an enable                   28
Width checks: three 7-bit additions (``cand_width`` plus the       90
window is shared) and four 7-bit compares
Floor zero tests (two of 13 bits) and the nonzero-threshold test   20
Window select, bit-0 buffer selects and the candidate's width      18
select
Register decode and read-back                                      8
Port-0 bit-0 gates                                                 6
Stage U gates                                                      8
Total                                                              about 210
=================================================================  =====

The ECO stage maps the patch to 188 gates and the 32 flops (trial E20; 189
gates in run E15, whose width check followed the RTL's two additions of the
window, and 209 in trial E17 with the distance's negation built, see below). That leaves about 150 of the 400 for setup and hold
repair, for buffers on the nets of ``bsu`` that the patch loads and for the
cells that legalization moves. The earlier form with the floor compare in stage M took 303 gates and
36 flops, and its repair ran out of the limit (run F14). The added logic is
mapped for area, but for the floor behind the subtraction, which is mapped
for delay; neither uses the flow's larger adders and compares.

Each new flop takes an existing clock leaf of its clock. The engine flops
join the leaves of the engine's clock gate that clock ``cand_range``,
``u_word`` and the write registers. ``cfg_width_window``, the record copies
and each ``dout1_q[0]`` run on the ungated ``clk`` and may join any of its
``clkbuf_4`` leaves, whatever unit their registers belong to (held to their
own unit's leaves, six record copies in run F24 joined a leaf 100 to 150 um
away and read 170.2 ps at tt). Among the leaves allowed it takes the one whose
driver stands nearest its estimated place, where each load beyond 8 on the
leaf (the base revision's leaves have 1 to 15) counts as 100 um of distance
(with 10 loads free and 50 um a load, run E15 put 9 new flops on one leaf,
whose clock pins then read 0.278 ns at the slow corner), and each new flop
that the leaf has taken already counts as 100 um more. A leaf's base loads
stand together by its driver, while each new flop stands apart from them
with a wire of its own, so the new flops spread over the leaves near them,
one to three a leaf.
Taking the leaf of the nearest register instead put drivers up to 350 um from
their new flops (run E10). No clock buffer or gate is added, resized or moved, and
the slew at every new clock pin must stay within 0.25 ns at the slow corner,
the value at which the tree was built (section 12.6).

The ECO stage places each new cell at the mean of the places of its nets,
where a net that a macro drives, or that drives a macro's input, counts at
the macro's pin and with sixteen times the weight of another, so that the cell that reads an SRAM output
stands at the pin, and a new flop's clock leaf counts 32 times, so that the
flop stands by the leaf's driver (trial E14: 35 um from it at the median and
121 um at most, against 120 and 605 um with the weight of other nets). A place
that falls inside a macro goes to the macro's nearest edge (trial E20: a
read-data mux estimated below its SRAM pin had gone 480 um to the side in
legalization; with this, no new cell moves more than 11.6 um). A
new cell's input on a net of ``bsu`` then takes the copy of that net, behind
the base flow's buffers, with a pin nearest the cell's estimated place, each
buffer below the net's root counting as 50 um, and the places are estimated
again (run E17: 56 inputs moved, by 71 um at the median). In run E15 the
merged ``read1_issued`` register drove the new read-data muxes' selects at
all six tiles from its own output at 2.84 ns of slew, beside buffered copies
of it at each tile. After the detailed route, a repair on the extracted block
(two passes, each followed by extraction) sizes up every new cell that drives
a net over 90% of the slew limit or over its capacitance limit, gives each
net of ``bsu`` that drives new loads over the limit one buffer beside its
driving pin for those loads, worst setup slack first, repairs the patch's nets that
sizing left over with repeaters, sizes the new cells for setup with every
cell of ``bsu`` held, and repairs hold, all within the limit of 400 changed
cells. New cells count as added whatever their size, so sizing them costs
nothing of the limit; a buffer costs one.

The 32 new flops are shared among the ``clk`` chains 0 to 6 so that the
chains' lengths still differ by at most one flop, as in ``bsu``. Each new
flop is stitched next to the nearest scan flop of the chain that it is given,
so no chain crosses clocks, and chain 7 is unchanged. The patch chooses that
flop at the new flop's estimated place; once the new cells are placed, the
ECO stage moves each new flop, within its chain, ahead of the chain's flop
nearest its placed location where that shortens its hop by 20 um or more,
and joins the hop it leaves as ``bsu`` had it (trial E19: 17 flops moved,
their hops 93 um shorter at the median). In trial E18, 50 of the 139 nets
over the limits after sizing were scan hops of the new flops. It takes the scan-enable
net of chains 0 to 6 whose driver stands nearest, where each load beyond 20
(the base revision's nets have 1 to 22) counts as 50 um of distance; in run
E10 each new flop took its chain neighbour's, and two of those nets ended
over the slew limit.

The changed revision is verified as the verification plan, section 8,
describes.
