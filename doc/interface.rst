==========================================
Helmond-OFE optical-flow engine: interface
==========================================

.. sectnum::

Ports
=====

The engine has an AXI4-Stream input of 128 bits, an AXI4-Stream output of 64
bits, a register port on its own clock and the scan ports. The following
table lists the ports.

==================  ===  =====  =======  ======================================================
Port                Dir  Width  Clock    Use
==================  ===  =====  =======  ======================================================
``clk``             in   1               core clock
``rst_n``           in   1               core reset, active low, asynchronous
``s_axis_tdata``    in   128    clk      16 pixels or 4 vectors a beat
``s_axis_tuser``    in   3      clk      beat type
``s_axis_tvalid``   in   1      clk
``s_axis_tlast``    in   1      clk      the tile's last beat
``s_axis_tready``   out  1      clk
``m_axis_tdata``    out  64     clk      (u, v) of two pixels
``m_axis_tvalid``   out  1      clk
``m_axis_tlast``    out  1      clk      beat 511 of a tile
``m_axis_tready``   in   1      clk
``reg_clk``         in   1               register port clock
``reg_rst_n``       in   1               register port reset, active low, asynchronous
``reg_req``         in   1      reg_clk  four-phase request
``reg_we``          in   1      reg_clk  1 for a write
``reg_addr``        in   12     reg_clk  byte address
``reg_wdata``       in   32     reg_clk
``reg_ack``         out  1      reg_clk  four-phase acknowledge
``reg_rdata``       out  32     reg_clk  valid while ``reg_ack`` is high after a read
``scan_en``         in   1               scan shift enable, 0 in mode func
``test_mode``       in   1               test mode, 0 in mode func
``scan_in``         in   8               chains 0 to 6 on clk, chain 7 on reg_clk
``scan_out``        out  8
==================  ===  =====  =======  ======================================================

Resets
------

Both resets are asynchronous inputs, synchronized inside the block by two
stages. ``rst_n`` must be held low for at least 3 ``clk`` periods, and
``reg_rst_n`` for at least 3 ``reg_clk`` periods, because ``reg_rst_n`` is
synchronized into both clocks. A shorter pulse can reach one domain and not
the other. The clocks must run during reset. ``reg_clk`` may stop while no
register access and no port reset is in progress, because the engine runs on
``clk`` alone.

Input stream
============

A transfer takes place in a cycle where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A tile is a fixed sequence of beats, whose
length is set by the header's row-start bit. The following table gives the
sequence in order.

====  ===========  ============================  ======================================================
Type  Name         Beats                         Contents
====  ===========  ============================  ======================================================
0     header       1                             tile position, level and flags
1     current      120                           40 rows of 48 pixels, the tile with its census apron
2     reference    216, or 648 at a row start    72 rows of 48 pixels for each stripe
3     coarse       4                             16 coarse block vectors
4     previous     16                            64 previous-frame block vectors
====  ===========  ============================  ======================================================

A tile is 357 beats, or 789 at a row start. ``s_axis_tlast`` is high on its
last beat.

The header beat holds the following fields. All other bits are reserved and
ignored.

======  ==============  ===========================================================
Bits    Field           Meaning
======  ==============  ===========================================================
7:0     tile_x          tile column tx, which selects the ring slots
15:8    tile_y          tile row ty
17:16   level           pyramid level, 0 finest
18      row_start       1 for the first tile of a tile row: three stripes follow
19      coarse_present  1 when the coarse vectors are valid
20      prev_present    1 when the previous-frame vectors are valid
======  ==============  ===========================================================

Only tile_x, row_start, coarse_present and prev_present change the result.
The whole header is readable in the HEADER register.

A pixel beat carries 16 pixels, pixel j in bits 8 j + 7 to 8 j, leftmost
first. Each row takes three beats, and beat k of a row carries columns
16 k - 8 to 16 k + 7 relative to the tile or stripe. Current beats carry
tile rows -4 to 35 in order. Reference beats carry window rows -4 to 67 of
a stripe in order. At a row start the three stripes follow in window order
(left, centre, right), and otherwise the one stripe is the right stripe of
the new window.

A vector beat carries four vector words, word i in bits 32 i + 31 to 32 i,
with u in the low half. Coarse beat n holds coarse blocks 4 n to 4 n + 3 in
raster order over the tile's 4x4 coarse blocks. Previous beat n holds blocks
4 n to 4 n + 3 in raster order over the 8x8 blocks (block index 8 by + bx).
Vector beats are sent whether or not the header marks them valid.

Malformed input
---------------

The engine counts beats and takes each one by its position in the tile,
not by its ``s_axis_tuser`` or ``s_axis_tlast``. Where ``s_axis_tuser``
differs from the type of the position, STATUS.type_error is set. Where
``s_axis_tlast`` is high on a beat that is not the tile's last, or low on
the last, STATUS.last_error is set. The bit is set when the beat leaves
the port's input buffer, which can be well after its transfer while the tile
waits to load. In both cases the beat is used as its position says, and the
tile completes and gives its 512 output beats.

The engine does not realign itself when a tile has too few or too many
beats. Every later beat is then taken at a shifted position, so TLAST falls
on a wrong position and STATUS.last_error is set, provided that the host's
TLAST marks the real last beat. The output of that tile and of every later
tile is undefined, although the engine goes on counting tiles by position.
To recover, the host applies a core reset and restarts with a row start,
as described below.

After a core reset
------------------

After a core reset the input port accepts and discards every beat until it
receives a header beat (``s_axis_tuser`` = 0) with row_start (bit 18) set.
That header is taken normally and starts the first tile. A discarded beat
gives no output and changes no memory, interlock or register other than
STATUS.resync. While the port discards, ``s_axis_tready`` is high in every
cycle.

STATUS.resync is set by the first beat that is discarded and cleared when
the port accepts the row-start header, so it stays 0 when the host restarts
with a row start. A host whose source was not reset can finish the tile that it
was sending, which is discarded. Every tile sent after the reset and ahead
of the first row start is discarded whole.

Flow control
------------

The port takes a header and up to two more beats into its input buffer.
``s_axis_tready`` then stays low until the tile may load (the interlocks of the block plan, section Tile schedule), and it
drops during the load when the census unit falls behind. It is low while the
core is in reset and in test mode. The input may pause at any beat
(``s_axis_tvalid`` low) without changing the result.

Output stream
=============

Each tile gives 512 beats in raster order. Beat k carries pixels 2 k (bits
31:0) and 2 k + 1 (bits 63:32), where pixel p of the tile is (p mod 32,
p div 32). Each pixel is a vector word: u in its low 16 bits and v in its
high 16 bits, signed with four fraction bits. ``m_axis_tlast`` is high on
beat 511. Tiles leave in the order they came in.

Once ``m_axis_tvalid`` is high, it and ``m_axis_tdata`` hold until the beat
is taken. ``m_axis_tready`` may stay low for any time. While the output
waits, the engine goes on loading and searching until an interlock stops it,
and the input then stalls.

Register port
=============

An access is a four-phase handshake on ``reg_clk``. The host sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The
engine performs the access in the core domain and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The host then lowers ``reg_req`` and the
engine lowers ``reg_ack``. The host must hold ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, and must not raise
``reg_req`` again until ``reg_ack`` is low. ``reg_rdata`` holds from the
rise of ``reg_ack`` until the next access is acknowledged.

The following table gives the register map. Addresses are byte addresses.
An address not listed reads 0 and ignores writes. Every access is
acknowledged.

=======  =========  ======  ==============  =========================================================
Address  Name       Access  Reset           Fields
=======  =========  ======  ==============  =========================================================
0x000    ID         RO      0x0FE1_000L     bits 7:0 LANES, bits 31:8 0x0FE100
0x004    LAMBDA     RW      0x0000_0002     bits 3:0 lambda
0x008    ALPHA2     RW      0x0000_0040     bits 15:0 alpha^2. A write of 0 stores 1
0x00C    STATUS     mixed   0x0000_0000     bit 0 type_error (W1C), bit 1 last_error (W1C),
                                            bit 8 front busy, bit 9 back busy, bit 10 output busy,
                                            bit 11 resync (RO)
0x010    TILES      RO      0x0000_0000     bits 15:0 tiles fully output since reset, wrapping
0x014    HEADER     RO      0x0000_0000     bits 20:0 of the last header taken
=======  =========  ======  ==============  =========================================================

Bits not listed read 0 and ignore writes.

Front busy is set from the cycle after a header's transfer until the
tile's vectors are copied into the back bank, which covers the load, the
census, the search and any wait for the back. Back busy is set from the
start of pass 1 to the end of sweep 4, and output busy while the packer
reads a tile from flow memory B. Each hand-off sets the next bit in the
cycle that the previous one clears, so a tile in the engine always holds
at least one of them until its output starts. Up to four beats of the
tile can still wait at ``m_axis`` after output busy falls. The engine is
idle when the three bits are 0 and ``m_axis_tvalid`` is low.

LAMBDA and ALPHA2 are captured when a tile's header is taken. The tile's
search uses the captured lambda and its pass 1 the captured alpha^2, so
every tile works with one pair of values however long it waits. A write
whose ``reg_ack`` has risen before a header beat is offered applies to that
tile and every later one. A write that the core makes in the same cycle as
it takes a header gives that tile the old value. Between the two, the tile
can get either value, because the register port crosses clocks. A read
returns the register, not the values captured for a tile.

Interface timing
================

Every port is timed against the clock edge as it reaches the block's
registers, that is, the mean clock arrival at the registers inside the block,
not the edge at the ``clk`` or ``reg_clk`` pin. The chip's clock tree must
deliver its own register edges at the block's insertion delay, which the
hand-off timing views give. The following table gives the budgets that the
block leaves to the logic outside it. A minimum of 0 means that the outside
register may change its output from that edge on.

=========================================  =========  =========  ==========
Ports                                      Clock      Input      Output
=========================================  =========  =========  ==========
``s_axis_*``, ``m_axis_*``                 clk        0 to 400   0 to 450
``reg_*`` (but ``reg_clk``, ``reg_rst_n``) reg_clk    0 to 2500  0 to 2500
``scan_in``, ``scan_out`` in mode shift    own chain  0 to 4000  0 to 4000
=========================================  =========  =========  ==========

Delays are in picoseconds. The stream input registers and the output
registers that drive ``m_axis_*`` and ``s_axis_tready`` are clocked within
30 ps of the mean arrival, so a stream output is valid 909 - 450 - 30 =
429 ps after that edge at the slow corner, and an input needs no hold delay
beyond the register's own hold time and the 8 ps uncertainty. The register
port and the resets are asynchronous to ``clk`` and need no relation to its
edge.

Concurrent events
=================

The following table gives the outcome wherever requests can meet on one
address or resource.

=================================================  ===============================================================
Case                                               Outcome
=================================================  ===============================================================
LAMBDA or ALPHA2 written as a header is taken      that tile uses the old value, and later tiles the new one
LAMBDA or ALPHA2 acknowledged before a header      the tile of a header offered after ``reg_ack`` rose, and
                                                   every later tile, use the new value
STATUS bit cleared in the cycle its error occurs   the bit stays set
TILES read in the cycle a tile completes           the read returns the count before the increment
Register write during a running tile               taken at once. The tile keeps the LAMBDA and ALPHA2 values
                                                   captured with its header
Back-to-back requests                              each completes in order, after the host has seen ``reg_ack``
                                                   low. A request raised while ``reg_ack`` is high is not
                                                   seen until ``reg_ack`` falls
Request while the core is in reset                 waits with no acknowledge until the core reset ends, then
                                                   completes
Core reset after the core has taken an access      the access completes: a read returns the data read then,
                                                   a write has been made and is then cleared by the reset
Port reset during an access                        ``reg_ack`` falls, the access ends. A write already taken
                                                   stays made. A request still high when the reset ends is
                                                   taken as a new access. ``reg_rdata`` is undefined until
                                                   the next read is acknowledged
First access after either reset ends               taken and completed normally
Load against a pass 1 still reading its window     ``s_axis_tready`` stays low until that pass 1 has ended
Pass 1 read against a census write to one macro    the write goes first and the read is repeated, with no
                                                   effect on the result
Search against a busy vector bank                  the search waits
Sweep 2 against the packer still reading flow B    sweep 2 waits
Output held back                                   the engine runs until an interlock stops it, then the input
                                                   stalls. The result is unchanged
Core reset in mid-tile                             tiles in flight are dropped and their output stops. The
                                                   port then discards beats until a header with row_start
                                                   set
Beat in the first cycle after the core reset ends  ``s_axis_tready`` is low. It rises within 4 cycles
Beat after a core reset, before a row start        accepted and discarded, with no output and no STATUS
                                                   error bit. STATUS.resync is set
Row-start header after a core reset                taken, starts the tile and clears STATUS.resync
Core reset while the port discards                 STATUS.resync is cleared, and the port discards again
                                                   until a header with row_start set
=================================================  ===============================================================
