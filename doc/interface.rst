.. ==========================================================================
.. interface.rst
.. Spoonsel-BSU ports, registers and ordering rules
.. ==========================================================================

==================================
Spoonsel-BSU interface
==================================

1 Ports
=======

The block's ports are listed below. They are the same in both revisions,
the base revision ``bsu`` and the changed revision ``bsu_eco`` (block
specification, section 15). Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. Budgets count from
the mean clock arrival at the block's registers.

==================  ===  =====  ======  ========  =========================================
Port                Dir  Width  Edge    Clock     Budget in ``func``
==================  ===  =====  ======  ========  =========================================
``clk``             in   1      south             13.333 ns period
``rst_n``           in   1      south   async     13.333 ns maximum delay
``pk_valid``        in   1      west    clk       input 8.7 ns
``pk_data``         in   72     west    clk       input 8.7 ns
``pk_ready``        out  1      west    clk       output 8.7 ns
``pc_valid``        out  1      east    clk       output 6.0 ns
``pc_data``         out  76     east    clk       output 6.0 ns
``pc_ready``        in   1      east    clk       input 6.0 ns
``ring_clk``        in   1      south             50 ns period
``ring_rst_n``      in   1      south   async     13.333 ns maximum delay
``ring_in_data``    in   8      south   ring_clk  input 20 ns
``ring_in_valid``   in   1      south   ring_clk  input 20 ns
``ring_out_data``   out  8      south   ring_clk  output 20 ns
``ring_out_valid``  out  1      south   ring_clk  output 20 ns
``test_mode``       in   1      south             0 in ``func``, 1 in ``shift``
``scan_en``         in   1      south             0 in ``func``, 20 ns in ``shift``
``scan_in``         in   8      south             20 ns in ``shift``
``scan_out``        out  8      south             20 ns in ``shift``
==================  ===  =====  ======  ========  =========================================

``scan_in[6:0]`` and ``scan_out[6:0]`` belong to the ``clk`` chains and bit 7
to the ``ring_clk`` chain. In ``shift`` every port has a 20 ns budget.

2 Peak-record link
==================

2.1 Handshake
-------------

A record is transferred in each cycle in which ``pk_valid`` and ``pk_ready``
are both high. ``pk_ready`` comes straight from a register and the extractor
may use it in the cycle that it is driven. ``pk_data`` goes straight into a
two-entry skid buffer, so ``pk_ready`` may stay high in a cycle in which the
block cannot take a record, and the record is held in the skid buffer.
``pk_ready`` is low while the core is in reset, and already in the cycle
before the first edge at which ingest takes the reset, so no record is
transferred into logic that is being reset. The edges are in the block
specification, section 10.1.

2.2 Record
----------

The peak record is laid out as below.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
71       tile start       Pixel 0 of a tile
70       frame start      Pixel 0 of tile 0 of a frame
69:35    return 1         Second return, same layout as return 0
34:0     return 0         First return
=======  ===============  ================================================

Each return field holds the values below, from its top bit down.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
34:25    range            Range bin
24:13    amplitude        Measured amplitude, 0 for no return
12:7     width            Pulse width in bins
6:0      clipped          Clipped-bin count
=======  ===============  ================================================

Records arrive in raster order within a tile (row, then column), 484 to a
tile, and tiles arrive in order, 140 to a frame. Pixels past the array must
arrive with both returns empty.

3 Point-cloud link
==================

3.1 Handshake
-------------

A word is transferred in each cycle in which ``pc_valid`` and ``pc_ready`` are
both high. ``pc_valid`` and ``pc_data`` come straight from the output register
and hold while ``pc_ready`` is low. The link carries one word a cycle while
``pc_ready`` stays high. ``pc_valid`` is low while the core is in reset, and
already in the cycle before the first edge at which the drain takes the reset
(block specification, section 10.1).

3.2 Word
--------

The point-cloud word is laid out as below. Each return field has the tile
word layout of the block specification, section 3.3.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
75       tile start       Pixel 0 of a tile
74       frame start      Pixel 0 of tile 0 of a frame
73:69    row              Row in the tile, 0 to 21
68:64    column           Column in the tile, 0 to 21
63:32    return 1         Slot 1: range, amplitude, width, flags
31:0     return 0         Slot 0: range, amplitude, width, flags
=======  ===============  ================================================

An empty return from the extractor is all zeros, and so is every return of
an off-array pixel, which arrives empty (section 2.2). A return that halo updates bring to amplitude 0 keeps its range,
width and flags (block specification, section 6.1). Tiles leave in the order
in which they arrived, 484 words to a tile.

A return field is the stored tile word, and its flag bits differ between the
revisions as listed below.

=====  ============  ======================  ======================================
Bit    Flag          ``bsu``                 ``bsu_eco``
=====  ============  ======================  ======================================
2      saturated     Set at ingest           Set at ingest
1      removed       Set by a removal        Set by a removal
0      attenuated    Always 0                Set when the return is kept because
                                             its width is outside the window
=====  ============  ======================  ======================================

Removed and attenuated are sticky. In ``bsu_eco`` both may be set. A return
with attenuated set and removed clear leaves every tile with an amplitude of at
least 1. After the merge of section 3.3 such a return can show amplitude 0,
when the tile of another copy had a removal threshold of 0 and brought that
copy to 0.

3.3 Overlap pixels
------------------

A pixel in the three-pixel overlap between tiles leaves the block once for
each tile that holds it, two or four times. Each copy is cleaned only by the
saturated returns of its own tile. The receiver combines the copies of one
return as follows.

* The return is removed if any copy has its removed bit set.
* Otherwise its amplitude is the smallest amplitude among the copies.
* The saturated and attenuated bits are the OR of the copies.

Range and width are equal in all copies. A pixel that lies near saturated
returns in two different tiles gets the larger of the two subtractions, not
their sum. This is a known limit of tiles that overlap by less than the halo
radius.

4 Register ring
===============

4.1 Bytes
---------

The ring carries one byte a ``ring_clk`` cycle on ``ring_in_data`` while
``ring_in_valid`` is high. The node copies ``ring_in_valid`` and
``ring_in_data`` to ``ring_out_valid`` and ``ring_out_data`` one cycle later,
except for the poll reply bytes below. ``ring_out_valid`` is low while the ring
side is in reset, and already in the cycle before the first edge at which the
rest of the node takes the reset (block specification, section 10.1).

4.2 Packets
-----------

A packet is six bytes on consecutive valid cycles. Packets may follow each
other with no gap. A cycle with ``ring_in_valid`` low ends any partial packet,
which is then ignored. The bytes are listed below.

=====  =========================================================================
Byte   Content
=====  =========================================================================
0      Node address. This node answers to 0xB5
1      Bits 7:6 operation (0 none, 1 write, 2 read, 3 poll), bits 5:2 zero,
       bits 1:0 register address bits 9:8
2      Register address bits 7:0. In a poll, the sticky clear mask going in
       and the node status coming out
3      Data bits 23:16. In a poll, read data bits 23:16 coming out
4      Data bits 15:8. In a poll, read data bits 15:8 coming out
5      Data bits 7:0. In a poll, read data bits 7:0 coming out
=====  =========================================================================

Packets with another node address pass unchanged, as do all bytes of write,
read and no-operation packets.

4.3 Commands
------------

A write or read packet to this node is a command. It is accepted if no
command is outstanding. An accepted command clears done and refused, sets
busy, and crosses to the core. When the core has answered and the handshake
has returned to idle, busy clears and done sets, with refused set if the core
refused it. A read's data is then in the read-data register. A write and a
refused read leave the read-data register unchanged.

A command that arrives while busy is set is discarded. Its data does not
reach the core and the command in flight is not changed. The sticky overrun
bit is set. A command that arrives while the node sees the core in reset is
refused at once, without crossing.

Software sends a command, then polls until done is set, before it sends the
next command.

At the rated clocks, done is set at the ninth ``ring_clk`` edge after the edge
that takes the command's last byte, for register and halo-model reads and
writes alike, when every synchronizer first stage of the handshake resolves
at the first edge after its input changes. Each of the handshake's four
crossings (request rise and fall into ``clk``, acknowledge rise and fall into
``ring_clk``) may take one edge of its clock more, so the design guarantees
done by the twelfth ``ring_clk`` edge after that edge, and a halo-model read
by the thirteenth: its core side answers two ``clk`` cycles later than a
register access (the macro read), so when the request's first stage on
``clk`` resolves one edge late its acknowledge can miss the ``ring_clk`` edge
that a register access meets. A command refused at
once while the node sees the core in reset sets done at the edge that takes
its last byte.

4.4 Node status
---------------

The status byte returned by a poll is laid out as below. The status is sent
as it stands before the poll's clear mask acts.

=====  ===============  ===================================================
Bit    Name             Meaning
=====  ===============  ===================================================
0      done             The last command has completed
1      busy             A command is outstanding
2      refused          The last completed command was refused
3      overrun          Sticky. A command arrived while busy
4      core_reset       Sticky. The core has been reset
5      core_in_reset    The core is in reset now
7:6    zero
=====  ===============  ===================================================

A poll clears each sticky bit (3 and 4) that is set in its clear mask. A ring
reset clears every bit except core_reset and core_in_reset, which follow the
core.

core_in_reset follows the core's synchronized reset (block specification,
section 10.1) through a two-stage synchronizer on ``ring_clk``. At the rated
clocks it rises at the latest at the fifth ``ring_clk`` edge after ``rst_n``
falls and falls at the latest at the fourth ``ring_clk`` edge after ``rst_n``
rises; when every first stage resolves at the first edge after its input
changes, both happen by the third edge.

5 Registers
===========

The core registers are listed below. Addresses are register word addresses of
10 bits, and data is 24 bits wide. Bits not named read as 0 and ignore
writes. An address not listed reads as 0 and ignores writes. A write to a
read-only register is accepted and ignored.

===============  =====================  ======  ==========================  =========
Address          Name                   Access  Bits                        Reset
===============  =====================  ======  ==========================  =========
0x000            ``CONTROL``            RW      0 run                       0
0x001            ``SAT_THRESHOLD``      RW      6:0 saturation threshold    8
0x002            ``REMOVE_THRESHOLD``   RW      12:0 removal threshold      64
0x003            ``WIDTH_WINDOW``       †       3:0 width window            0
0x004            ``STATUS``             RO      see below                   0xA00
0x005            ``TILE_COUNT``         RO      23:0 tiles drained,         0
                                                counted when the buffer
                                                returns to FREE, wraps
0x006            ``DROP_COUNT``         RO      23:0 candidates dropped,    0
                                                saturates
0x007            ``REMOVE_COUNT``       RO      23:0 returns removed,       0
                                                saturates
0x008            ``FRAMING_ERRORS``     RO      23:0 framing errors,        0
                                                saturates
0x040 to 0x05F   ``AMP_TABLE``          RW *    12:0 estimated amplitude    0
0x080 to 0x0AF   ``ZONE_MAP``           RW *    2:0 zone                    0
0x200 to 0x3FF   ``HALO_MODEL``         RW *    17:0 halo word              kept
===============  =====================  ======  ==========================  =========

An access marked * writes only while the block is stopped (the run bit clear
and every buffer FREE) and is refused otherwise. Reads are never refused. The
halo model word layout is in the block specification, section 3.4. Its bits
23:18 are written to the macro's spare bits and read back from them.

The row marked † differs between the revisions as listed below.

================  ===========  ======  ==================================  =====
Register          Revision     Access  Bits                                Reset
================  ===========  ======  ==================================  =====
``WIDTH_WINDOW``  ``bsu``      RO      3:0 reserved, reads 0               0
``WIDTH_WINDOW``  ``bsu_eco``  RW      3:0 width window in bins, 0 to 15   0
================  ===========  ======  ==================================  =====

In ``bsu_eco`` a write to ``WIDTH_WINDOW`` is accepted while the block runs,
and reaches the tiles as threshold writes do (section 6.1). ``REMOVE_COUNT`` counts removals in both revisions, so an
attenuation is not counted.

``STATUS`` is laid out as below.

=======  ===========================================================
Bits     Meaning
=======  ===========================================================
2:0      State of buffer 0 (codes of the block specification, 8.1)
5:3      State of buffer 1
8:6      State of buffer 2
9        Stopped: run clear and every buffer FREE
10       Engine busy with a candidate
11       Ingest out of frame
=======  ===========================================================

6 Ordering and collisions
=========================

6.1 Both revisions
------------------

The cases in which two requests meet on one address or resource, and their
outcome, are listed below. They hold for both revisions.

=================================================  =============================================================
Case                                               Outcome
=================================================  =============================================================
Threshold or run write while tiles are in flight   Written at once. A cleared run bit stops the next tile start,
                                                   and tiles in flight complete. A threshold acts through the
                                                   tile record, so one value holds for a whole tile. A write
                                                   whose done is seen on the ring before the first record of
                                                   tile n is transferred on the peak-record link applies to
                                                   tile n. A write whose packet starts after the third record
                                                   of tile n has been transferred does not apply to tile n.
                                                   Between the two, either value may apply to tile n.
Table, zone map or halo model write while not      Refused, nothing is written, done and refused are set.
stopped
Halo model read by the ring while the engine       Both reads complete. The two ports read independently.
reads it
Two kills in one cycle                             Both clear their entries in the same cycle. They name two
                                                   slots of one pixel, so the order is free.
Kill of an entry that is not live                  No effect.
Insertion into a full bank                         The weaker of the new return and the last entry is dropped,
                                                   the new return when equal, and the drop counter counts it.
Equal amplitudes                                   The earlier insertion ranks higher.
Read of a return whose write is pending            Does not occur under the engine's schedule. An assertion
                                                   fails if it does.
Port 0 of a tile macro                             One user for each buffer state (ingest in FILL, engine in
                                                   HALO, drain in DRAIN), so requests never meet.
Insertion and kill in one cycle                    They reach different banks (filling and active).
Ring reset during a ring-to-core transfer          The command is executed with its own data or not at all.
                                                   The ring status is cleared, so software reads the register
                                                   back to learn which.
Core reset during a ring-to-core transfer          The command completes as refused unless its acknowledge was
                                                   seen first. The configuration then returns to its defaults.
                                                   A halo model write may have been applied even when it is
                                                   reported refused, so software reads the word back.
Ring command during a core reset                   Refused at once.
Command while another is outstanding               Discarded, overrun set, the outstanding command unchanged.
Poll while busy                                    Answered with the current status.
``pc_ready`` held low                              The output word holds. The drain, then the engine's hand-over
                                                   and ingest stop as buffers fill, and ``pk_ready`` falls.
                                                   No word is lost or repeated.
Core reset during a tile                           Tiles in flight are lost. Output resumes at a frame start.
Empty returns, and off-array pixels sent empty     Stored and output as all zeros, never candidates, never
                                                   updated.
Off-array returns that are not empty               Not excluded: stored and output as sent, and a saturated
                                                   one becomes a candidate like any other return.
Return brought to amplitude 0 and not removed      Output with its range, width and flags, never updated
(removal threshold of 0)                           again. A saturated return keeps its live list entry and is
                                                   walked with its list amplitude.
Tile start while run is clear                      The record waits in the skid buffer.
=================================================  =============================================================

6.2 Width window and width rule
-------------------------------

The cases below differ between the revisions or arise in ``bsu_eco`` only. A
return here is one slot of a pixel, and the rule is that of the block
specification, section 15.

=========================================  ============================  ==============================================
Case                                       ``bsu``                       ``bsu_eco``
=========================================  ============================  ==============================================
``WIDTH_WINDOW`` write during traffic      Accepted and ignored, reads   Written at once and read back. Reaches the
                                           0                             tiles as a threshold write does (section
                                                                         6.1), with one window for a whole tile.
Core reset                                 ``WIDTH_WINDOW`` reads 0      ``WIDTH_WINDOW`` returns to 0. Tiles in
                                                                         flight are lost.
Below threshold, width outside window      Removed, kill broadcast,      Kept with the larger of its new amplitude
                                           counted                       and 1, attenuated set, also when the scale
                                                                         equals its amplitude. No kill, not counted.
Below threshold, width within window       Removed, kill broadcast,      As in ``bsu``. The attenuated bit is kept as
                                           counted                       read.
Both slots of one pixel in one update      Each slot is removed or       Each slot follows the width rule on its
                                           kept on its own               own. One may be removed, with one kill,
                                                                         while the other is attenuated.
Closest two updates of one return          The later update reads the    The later update reads the amplitude,
                                           amplitude and removed bit     removed bit and attenuated bit that the
                                           that the earlier one wrote    earlier one wrote. The closest pair is
                                                                         seven cycles apart (k+1 at k + (6, 6)).
Later candidate on an attenuated return    Does not occur                Updated as any eligible return. Its
                                                                         amplitude is already below the threshold.
                                                                         Within the window it is removed, keeps
                                                                         attenuated set and counts once. Outside
                                                                         the window it is attenuated again with an
                                                                         amplitude of at least 1.
Attenuated return that is a list entry     Does not occur                No kill. The entry stays live and is walked
                                                                         later with its list amplitude.
Removal threshold of 0                     No return is removed, and a   As in ``bsu``. No return is attenuated, and
                                           return brought to 0 is kept   no floor applies.
                                           as section 6.1 gives
Overlap copies with different flags        Attenuated is 0 in every      Merged as in section 3.3. Removed in any
                                           copy                          copy wins, attenuated is the OR. With
                                                                         removal thresholds of 0 and above 0 in the
                                                                         two tiles, the merge can give amplitude 0
                                                                         with attenuated set.
=========================================  ============================  ==============================================
