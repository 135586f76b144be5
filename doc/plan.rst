===========================================
Helmond-OFE optical-flow engine: block plan
===========================================

.. sectnum::

Design
======

Helmond-OFE is the dense optical-flow engine of a front-camera ADAS
processor. It is one flat block, ``ofe``, on ASAP7 at 1.1 GHz (909 ps at the
SS corner, 0.63 V, 100 C, with aging derate and OCV). The host walks a
three-level pyramid coarse to fine and sends the engine one 32x32-pixel tile
of one level at a time. For each tile the engine returns the flow (u, v) of
every pixel of that level.

A tile passes through two stages. The front stage loads the tile, computes
census signatures and searches every 4x4 block for its best integer vector,
which a sub-pixel fit refines. The back stage warps the reference by each
block vector, takes gradients, runs four Jacobi sweeps of a Horn-Schunck
update and streams the result out. The front works on tile N while the back
works on tile N-1.

The engine must complete one tile in 2,048 cycles on average, or two cycles
a pixel. An 8 MP frame has 8,160 + 2,040 + 510 = 10,710 tiles over three
levels, which at 30 fps and 1.1 GHz is a load of 59.8% at 2,048 cycles a
tile. At the measured tile periods the load is 48.9% (section Load).

Coordinates and windows
=======================

A tile at tile position (tx, ty) covers image columns 32 tx to 32 tx + 31
and rows 32 ty to 32 ty + 31. Pixel (x, y) of a tile has x and y in 0 to 31.

The reference window of a tile is the tile with 32 columns on each side and
16 rows above and below, 96x64 pixels. Window coordinates (X, Y) run from
(0, 0) at image column 32 tx - 32 and row 32 ty - 16, so tile pixel (x, y)
lies at window position (x + 32, y + 16).

The window is held as three stripes of 32 columns. Window stripe s (0 left,
1 centre, 2 right) is image stripe tx - 1 + s. Tiles of a tile row are sent
left to right, so the host sends only the new right-hand stripe for each
tile, and all three for the first tile of a row. The host replicates pixels
outside the image, so the engine sees only whole tiles and whole stripes.

The stripes are kept in rings. In the census memories window stripe s of
tile tx lies in slot (tx + s) mod 3, and in the reference pixel memories in
slot (tx + s) mod 4. The fourth pixel slot lets the next stripe load while
pass 1 of the previous tile still reads the old window.

Number formats
==============

The following table gives the formats used at the ports and between units.

=================  ======  ==========================================================
Quantity           Bits    Format
=================  ======  ==========================================================
pixel              8       unsigned
census signature   32      bit 4 d + (r - 1) for direction d and distance r
flow, vector       16      signed two's complement, 4 fraction bits (Q4)
vector word        32      u in bits 15:0, v in bits 31:16
cost               10      unsigned
lambda             4       unsigned, 0 to 15
alpha^2            16      unsigned, least value 1
Ix, Iy             8       signed
It                 9       signed
w code             7       exponent k in bits 6:2, mantissa g in bits 1:0
=================  ======  ==========================================================

Census
======

The census of a pixel compares the centre pixel c with 32 neighbours on the
eight compass directions at distances 1 to 4 (a 9x9 star). Bit 4 d + (r - 1)
of the signature is 1 where the neighbour at distance r in direction d is
less than c. The directions are numbered as follows.

===  =====  =============
d    Name   Step (dx, dy)
===  =====  =============
0    E      (+1, 0)
1    NE     (+1, -1)
2    N      (0, -1)
3    NW     (-1, -1)
4    W      (-1, 0)
5    SW     (-1, +1)
6    S      (0, +1)
7    SE     (+1, +1)
===  =====  =============

Rows grow downward (dy = +1 is the next row). The census of the current tile
is taken over the 40x40 pixels that the current-pixel beats carry around it
(an apron of 4), and the census of each reference stripe over its own 72x40
pixels. The engine never mixes the apron of one stripe with the pixels of
another.

Seeds
=====

Every 4x4 block (bx, by), bx and by in 0 to 7, has up to three seeds, taken
in this order.

1. Coarse seed: the coarse level's vector of coarse block (bx div 2, by div
   2), doubled. Absent when the header's coarse-present bit is 0.
2. Previous-frame seed: this block's vector from the previous frame. When the
   header's previous-present bit is 0 it is the zero vector, so every block
   has at least one seed.
3. Neighbour seed: the integer winner of block (bx - 1, by). For bx = 0 it is
   the winner of block (7, by) of the previous tile. Absent for bx = 0 in the
   first tile of a row, and in the first tile after a core reset.

A seed vector s (Q4) is rounded to whole pixels as (s + 8) >>> 4, where >>>
is an arithmetic shift (round half up). The coarse seed is doubled first:
(2 s + 8) >>> 4. Both are computed without overflow. The neighbour seed is
already an integer. Each component is
then clamped so that the seed's 8x8 reference patch lies inside the window:

* su in [-30 - 4 bx, 58 - 4 bx]
* sv in [-14 - 4 by, 42 - 4 by]

Search and cost
===============

For each present seed (su, sv) the array scores the 25 candidates
(su + du, sv + dv) with du and dv in -2 to 2. The cost of a candidate is::

    cost = sum over the block's 16 pixels of popcount(C(p) xor R(p + (su + du, sv + dv)))
           + lambda * (|du| + |dv|)

where C is the current signature and R the reference signature at window
position p + vector. The sum is at most 512 and the cost at most 572.

The winner is the candidate of least cost. Ties go to the earlier candidate
in the order seed 1, seed 2, seed 3, and within a seed row by row (dv from
-2 to 2, and du from -2 to 2 within a row). The integer winner (wu, wv) is
the winning candidate's vector.

Sub-pixel fit
=============

The fit is made per axis in the winner's own 5x5 grid. For the u axis let
C0 be the winner's cost and Cm and Cp the costs of the candidates at du - 1
and du + 1 of the same seed and row. Then::

    n = Cm - Cp
    d = Cm + Cp - 2 C0
    f = 0                                  where du = -2 or du = +2, or d <= 0
    f = sign(n) * min(8, floor(8 |n| / d)) otherwise

The v axis is the same with dv and the costs of the same column. The block
vector is (16 wu + fu, 16 wv + fv) in Q4.

Refinement
==========

Pass 1 runs block by block. Let (u0, v0) be the pixel's block vector,
iu = u0 >>> 4 and fu = u0 and 15 (so fu is in 0 to 15), and likewise iv and
fv. The reference is sampled bilinearly with 4-bit weights::

    R(i, j)  = reference pixel at window position (clamp(i, 0, 95), clamp(j, 0, 63))
    top      = R(a, b) (16 - fu) + R(a + 1, b) fu
    bottom   = R(a, b + 1) (16 - fu) + R(a + 1, b + 1) fu
    W(a, b)  = (top (16 - fv) + bottom fv + 128) >> 8

Every sample coordinate is clamped on its own, so edge pixels repeat and no
sample leaves the window. For the pixel at window position (X, Y), with
a = X + iu and b = Y + iv::

    Ix = (W(a + 1, b) - W(a - 1, b)) >>> 1
    Iy = (W(a, b + 1) - W(a, b - 1)) >>> 1
    It = W(a, b) - current pixel
    D  = alpha^2 + Ix^2 + Iy^2
    k  = floor(log2 D)                      (0 to 16)
    g  = 3 - (((4 D) >> k) and 3)
    w  = (4 + g) / 2^(k + 3)               (coded as k and g)

Alpha^2 is at least 1, so D is never 0, and w lies within 12.5% of 1/D.

Each sweep n (1 to 4) computes a new field from the previous one. The field
before sweep 1 holds each pixel's block vector. For every pixel::

    mean_u = (uL + uR + uU + uD + 2) >>> 2
    du     = sat12(mean_u - u0)
    dv     = sat12(mean_v - v0)
    t      = Ix du + Iy dv + 16 It
    u      = sat16(mean_u - ((Ix t (4 + g)) >>> (k + 3)))
    v      = sat16(mean_v - ((Iy t (4 + g)) >>> (k + 3)))

uL, uR, uU and uD are the previous field's values of the left, right, upper
and lower neighbours. At the tile edge the missing neighbour is replaced by
the nearest pixel of the tile (coordinates clamped to 0 to 31). sat12 clamps
to [-2048, 2047] and sat16 to [-32768, 32767]. Because It is measured after
warping by (u0, v0), the data term acts on the increment (mean - u0), and u0
is held from pass 1 to the end of sweep 4.

The output is the field after sweep 4.

Tile schedule
=============

The following table gives the steady-state budget at LANES = 5.

=========  ===================  ============================================  ======
Stage      Phase                Work                                          Cycles
=========  ===================  ============================================  ======
front      load and census      357 beats, 1,024 current signatures at 4 a    660
                                cycle, 2,048 reference signatures at 8 a
                                cycle
front      search               64 blocks at 15 cycles                        990
back       pass 1               warp, gradients and sweep 1, 2 pixels a       560
                                cycle
back       sweeps 2 to 4        4 pixels a cycle                              800
back       output               512 beats, under the next tile's pass 1       0
=========  ===================  ============================================  ======

The census line buffer shifts 8 pixels a cycle, so a 40-pixel reference row
takes 5 cycles, of which 4 produce signatures, and a current row takes 8
cycles, the rate of the single-port current census. A stripe takes 360
cycles. A row start adds two stripes (720 cycles) plus any wait for the
previous tile's pass 1, so one such tile alone can exceed 2,048 cycles
while the average over a row stays under it.

Each cost lane scores one column of a seed's 5x5 grid, one grid row a
cycle, so a seed takes 5 cycles with five lanes. With LANES = 4 the grid is
scored in two column passes (10 cycles a seed), and LANES = 6 builds the
same five lanes as LANES = 5, because a sixth lane would not shorten a
seed. The loop from a block's winner register to the first score of the
next block's neighbour seed is 8 cycles: seed address, two SRAM read
cycles, the window register and three scoring stages. Seeds 1 and 2 of the
next block are scored while the loop runs. The following table gives the
resulting figures.

======  =====  =================  ================  ================
LANES   Lanes  Cycles per block   Search of a tile  Tile period
======  =====  =================  ================  ================
4       4      30                 1,942             about 2,600
5       5      15                 982               about 1,650
6       5      15                 982               about 1,650
======  =====  =================  ================  ================

A block finishes within 32 cycles at every setting, but only LANES = 5 and 6
meet the throughput of 2,048 cycles a tile, so the block is built with
LANES = 5.

Three interlocks keep the stages apart.

1. A load never writes a pixel-ring slot or a current-pixel half that pass 1
   of an earlier tile still reads. The port takes the header and up to two
   more beats into its skid buffer, and ``s_axis_tready`` then stays low
   until that pass 1 has ended. A tile that is not a row start waits for
   pass 1 of the tile two before it. A row start waits for every earlier
   pass 1.
2. A search starts only with a free vector bank, that is, once the back has
   finished sweep 4 of the tile two before.
3. Sweep 2 starts only once the output packer has read the previous tile
   from flow memory B.

A load also waits until the search of the previous tile has ended, because
the census memories are single-buffered.

Load
====

One engine serves one camera, so its load is the share of its cycles that
one camera's frames take at 30 fps. The 8 MP frame is taken as 3840 x 2160
pixels, the size whose 120 x 68 tiles give the 8,160 tiles of level 0 in
section Design. Each coarser level halves the width and the height. A level
of W x H pixels has ceil(W / 32) x ceil(H / 32) tiles, because the host
replicates the pixels outside the image, so a part tile costs as much as a
whole one. The census apron and the reference stripes add beats to a tile
but no tiles. Every tile row begins with a row start, which carries all
three stripes.

The following table gives the tiles and stream beats of one frame. A tile
has 357 input beats, or 789 at a row start, and 512 output beats.

=====  ===========  =========  ======  ==========  ===========  ============
Level  Pixels       Tile grid  Tiles   Row starts  Input beats  Output beats
=====  ===========  =========  ======  ==========  ===========  ============
0      3840 x 2160  120 x 68   8,160   68          2,942,496    4,177,920
1      1920 x 1080  60 x 34    2,040   34          742,968      1,044,480
2      960 x 540    30 x 17    510     17          189,414      261,120
all                            10,710  119         3,874,878    5,483,520
=====  ===========  =========  ======  ==========  ===========  ============

At 30 fps the input stream is busy in 10.6% of the cycles and the output
stream in 15.0%.

The tile periods are measured by the workload run of the bench, which sends
two tile rows of six tiles with the input always valid and the output
always ready, and prints the interval between the completions of successive
tiles. Run F4 gives the mean of its 11 intervals, 1,766.5 cycles. The F4
record lists only the mean, so the intervals below were read from the same
run repeated on the frozen RTL, which gave the same mean. The following
table gives them, tile 6 being the start of the second row.

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Tile    1      2      3      4      5      6      7      8      9      10     11
Cycles  1,660  1,660  1,661  1,679  1,609  2,894  1,660  1,660  1,660  1,673  1,616
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The steady period is 1,660 cycles. A row start takes 2,894 cycles, or 1,234
more. Its two extra stripes take 720 of them (section Tile schedule), and
the rest is the wait for pass 1 of the previous row's last tile, because a
row start waits for every earlier pass 1. The row start therefore costs
more than twice the 560 cycles estimated in the design review. The last
two tiles of a row take 3,288 and 3,289 cycles together, less than two
steady periods, so counting every tile but the row starts at 1,660 cycles
overstates the load slightly.

One frame then takes 10,710 x 1,660 + 119 x 1,234 = 17,925,446 cycles, a
mean of 1,673.7 cycles a tile, or 16.3 ms of the 33.3 ms between frames.
The load is the frame's cycles times 30 divided by 1.1 x 10^9. The
following table gives it at the measured periods and at the budget of
2,048 cycles a tile.

===================================================  ==========  ===========  =====
Tile periods                                         Mean of a   Cycles of a  Load
                                                     tile        frame
===================================================  ==========  ===========  =====
measured, 1,660 and 2,894 at a row start (F4)        1,673.7     17,925,446   48.9%
F4 workload mean, 1,766.5 for every tile             1,766.5     18,919,215   51.6%
budget, 2,048 on average with the row starts         2,048.0     21,934,080   59.8%
budget, 2,048 steady and the measured row starts     2,061.7     22,080,926   60.2%
===================================================  ==========  ===========  =====

At the measured periods one engine carries its camera at 48.9% load, 11.1
points under the bar of 60%. The tile periods could grow by
22.7%, to a mean of 2,054 cycles a tile, before the load reached 60%. The
workload mean alone gives 51.6%, because the workload has one row start in
its 11 intervals and a frame has 119 in 10,710. For the same reason a
workload mean within 2,048 cycles, which the bench checks, keeps the
frame's mean within 2,048 too.

At the budget the load is 59.8% only when the 2,048 cycles are read as the
mean over all tiles, row starts included. A steady period of 2,048 cycles
with the measured row starts on top gives 60.2%. The budget itself thus
leaves at most 0.2 points, and the margin lies in the measured period.

These figures hold while the stream fabric keeps the input valid and the
output ready, as in the workload, since a stalled stream lengthens the
period. A 3264 x 2448 sensor, also 8 MP, gives 10,363 tiles in 136 tile
rows and a load of 47.4% at the measured periods.

Memories
========

The following table gives each memory's contents and organisation. Every
macro sits behind an ``ofe_sram_*`` wrapper and is instantiated in the top
module. Read data is valid in the cycle after the read.

============  ================  =====  ==============================================  ===============================================
Memory        Macro             Count  Contents                                        Address and word
============  ================  =====  ==============================================  ===============================================
ref census    fakeram_256x128   6      96x64 signatures, 4 a word                      see below
ref pixels    fakeram_256x128   2      4 slots of 32x64 pixels, 16 a word              macro Y mod 2, address 64 slot + 2 (Y div 2) + X div 16
cur census    fakeram_256x128   1      32x32 signatures, 4 a word                      address 8 y + x div 4
cur pixels    fakeram_256x64    1      two tiles of 32x32 pixels, 8 a word             address 128 half + 4 y + x div 8
flow A, B     fakeram_256x128   2      32x32 (u, v), 4 pixels a word                   address 8 y + x div 4
grad          fakeram_256x128   1      Ix, Iy, It and w code, 4 pixels a word          address 8 y + x div 4
============  ================  =====  ==============================================  ===============================================

Within a word, element j (a signature, pixel or vector) lies at the lowest
bits for j = 0, at bits (j + 1) W - 1 to j W for width W. In the pixel
memories X and x count within the slot or tile.

In the reference census, window row Y holds 24 words, and the word of window
column X lies at physical word position P = 8 slot + (X mod 32) div 4, where
slot is the census slot of the stripe X div 32. Word P of row Y is in bank
(P + 3 (Y mod 2)) mod 6 at address 4 Y + P div 6. Any three words that
follow in window order, and the same three of the next row, then lie in six
different banks, so a seed's 8x8 patch of 8 rows of three words is read two
rows a cycle in 4 cycles.

The gradient word of a pixel holds Ix in bits 7:0, Iy in bits 15:8, It in
bits 24:16 and the w code in bits 31:25.

Pass 1 writes sweep 1 to flow A, sweep 2 writes B, sweep 3 writes A and
sweep 4 writes B, from which the output packer reads.

Clocks, resets and modes
========================

The following table gives the clocks, which are asynchronous to each other.
Uncertainty is 30 ps for setup and 8 ps for hold in every mode.

=========  ===========  ========  ========  ==========================================
Clock      Port         func      shift     Registers
=========  ===========  ========  ========  ==========================================
clk        ``clk``      0.909 ns  10 ns     all but the register port's reg_clk side
reg_clk    ``reg_clk``  5.0 ns    10 ns     register port front end
=========  ===========  ========  ========  ==========================================

Either clock may run slower than rated as long as the ``reg_clk`` period is
at least the ``clk`` period.

Each reset is synchronized into its own domain by two stages
(``ofe_sync``). There are three synchronized resets: the core reset
(``rst_n`` into clk), the port reset (``reg_rst_n`` into reg_clk) and the
port's core-side reset (``reg_rst_n`` into clk). All other registers reset
synchronously or not at all, because the kit's scan flops have no
asynchronous reset.

A core reset alone clears the engine and the register file. Tiles in flight
are dropped, and ``s_axis_tready`` and ``m_axis_tvalid`` are low while it is
asserted. Afterwards the input port accepts and discards beats until a
header with row_start set, because a stream source that was not reset may
still be sending the rest of a tile. A port reset alone clears the register
port's handshake on both sides and leaves the engine and the register values
unchanged.

Mode func has ``scan_en`` and ``test_mode`` at 0. Mode shift has both at 1
and both clocks at 10 ns. ``test_mode`` bypasses the reset synchronizers, so
each reset comes straight from its pin, and holds ``s_axis_tready``,
``m_axis_tvalid`` and ``reg_ack`` low.

Clock gates sit behind ``ofe_icg``, which is the kit's ICGx1 with its test
enable on ``scan_en``. Each unit gates its wide register groups (line
buffers, window register, vector banks). The enable of every gate is ORed
with its domain's synchronized reset, so a gate is open during reset.
State machines, counters and valid flags run on ungated clocks.

Units
=====

The following table lists the units with their planned cells.

==============  =========================================  ======  ==================================================================
Unit            Modules                                    Cells   Function
==============  =========================================  ======  ==================================================================
Input port      ``ofe_axis_in``                            1,500   registers the input stream, decodes beat kinds, checks the counts
Census          ``ofe_census``                             6,000   9-row line buffer 40 pixels wide, census and pixel memory writes
Seed            ``ofe_seed``                               2,500   coarse, previous-frame and neighbour seeds, rounding and clamping
Cost array      ``ofe_cost_array``, ``ofe_cost_lane``      17,000  window register, LANES lanes, penalty, minimum, sub-pixel fit
Refinement      ``ofe_refine``, ``ofe_warp``,              15,000  pass 1 and sweeps, two-row line buffer
                ``ofe_hs_lane``
Output packer   ``ofe_out_pack``                           800     two pixels a beat, TLAST a tile
Tile control    ``ofe_ctrl``                               4,500   front and back sequencers, interlocks, two vector banks of 64
Registers       ``ofe_regs``, ``ofe_reg_port``             1,500   register file, request and acknowledge front end
Wrappers        ``ofe_sram_256x128``,                              SRAM, clock gate and synchronizer cells
                ``ofe_sram_256x64``, ``ofe_icg``,
                ``ofe_sync``
==============  =========================================  ======  ==================================================================

These are the first estimates, about 50,000 cells in all. At LANES = 5 the
block synthesizes to about 120,000 cells (119,226 in run S3) with the
function unchanged, and the run records give the count of each unit.

Unit interfaces
---------------

Every unit has ``clk`` and ``rst`` (the core reset, synchronous, active
high). Units that gate clocks also have ``scan_en``. The SRAM wrappers have
the ports ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata`` of the macro. A
unit that uses a memory has a request port of the same names, prefixed by
the memory (``rc_`` reference census, packed over the six banks with bank b
in the b-th slice; ``cc_`` current census; ``rp_`` reference pixels, packed
over the two macros; ``cp_`` current pixels; ``fa_``, ``fb_`` flow A and B;
``gr_`` gradients). The top module joins them.

The input port passes beats to the units as a stream.

==============  ====  =====  ===========================================================
Signal          Dir   Width  Use
==============  ====  =====  ===========================================================
beat_valid      out   1      a beat is offered
beat_ready      in    1      the beat is taken when valid and ready
beat_kind       out   3      0 header, 1 current pixels, 2 reference pixels, 3 coarse
                             vectors, 4 previous-frame vectors (by position in the tile)
beat_index      out   10     the beat's index within its kind (0 to 647 for kind 2)
beat_data       out   128    TDATA of the beat
beat_last       out   1      the tile's last beat by count
err_type        out   1      pulse: TUSER did not match the position
err_last        out   1      pulse: TLAST did not match the position
resync          out   1      a beat has been discarded since the core reset, and no
                             row-start header has been taken yet
hdr_push        out   1      pulse: a header enters the skid buffer
hdr_bits        out   21     bits 20:0 of that header, for HEADER
hdr_lambda      out   4      LAMBDA at the header's transfer, held until the next header
hdr_alpha2      out   16     ALPHA2 at the header's transfer, held until the next header
==============  ====  =====  ===========================================================

The input port checks each beat in its edge register. From a core reset
until a header with row_start set reaches that register, every beat is
dropped there, so it never reaches the skid buffer or the position count.

The edge register also samples LAMBDA and ALPHA2 with every beat, at its
transfer edge. A second position count on the push side of the skid buffer
finds the header as it enters the buffer. The port then holds that beat's
LAMBDA and ALPHA2 as ``hdr_lambda`` and ``hdr_alpha2`` and loads HEADER with
``hdr_push``. A tile has far more beats than the buffer holds, so the next
header cannot enter before this one has left.

The top computes ``beat_ready`` from the tile control's ``hdr_ready`` for a
header, ``load_ready`` and the census unit's ``pix_ready`` for pixel beats,
and ``load_ready`` alone for vector beats.

The tile control latches the header when it leaves the skid buffer and
drives the front (``tile_start`` pulse with ``row_start``, ``slot3`` = tx
mod 3, ``slot4`` = tx mod 4, ``cur_half``, ``coarse_present`` and
``prev_present``). In the same cycle it latches ``hdr_lambda`` and
``hdr_alpha2`` from the input port, so that a tile works with the values of
the moment its header was transferred, however long the header waits in the
buffer. The captured lambda goes to
the cost array as ``tile_lambda``, which holds until the next header, and
the cost array latches it at ``search_start``. The tile control starts the
search once ``census_done`` and the tile's last beat have been seen and a
vector bank is free. The cost array returns ``search_done`` and writes block
vectors with ``vec_we``, ``vec_block`` (by 8 + bx) and ``vec_value``. The
back is started with ``back_start`` and receives ``back_vectors`` (64 vector
words, block b in bits 32 b + 31 to 32 b), ``back_slot4``,
``back_cur_half`` and ``back_alpha2``, all stable until ``back_done``. The
refinement unit reports ``pass1_done`` and ``back_done``. The output packer
is started with ``out_start`` and reports ``out_busy`` and ``tile_out_done``.

Reads of the reference and current pixel memories by pass 1 can meet writes
by the census unit. The writer wins, and the top returns ``rp_gnt`` and
``cp_gnt`` low to the reader, which repeats the read.

Floorplan and pins
==================

The die is about 250 x 192 um (1.3:1) with the core inset by about 2 um. The
outline is set from the first synthesis as core area = (cell area +
17,556 um^2 of macros) / 0.52. The macros stand upright in six columns with
their pin side toward the logic they serve. In each column the south macro
sits on the core's south edge and the north macro on its north edge, which
leaves a channel of about 20 um at mid-height.

The first synthesis at LANES = 5 gives 16,299 um^2 of cells, so the core
is (16,299 + 17,556) / 0.52 = 65,100 um^2. At 1.3:1 on the row and site
grid that is 291.0 x 223.8 um, with the core inset by 2.16 um (a die of
295.3 x 228.2 um). Two 84 um macros in a column leave a mid-height channel
of 55.8 um, of which a 20 um corridor along its centre is kept for the
clock trunk by soft blockages. Six columns of 16.72 um leave three bands of
63.6 um. A halo of 2.16 um keeps rows clear of every macro, and the
current-pixel macro stands 10 um east of column C1.

The following table places the macros. R0 has its pins on the west side and
MY on the east.

======  ===================  ===========  =========  ============  ============
Column  Where                Orientation  Pins face  North         South
======  ===================  ===========  =========  ============  ============
C1      west edge            MY           band A     flow A        flow B
C2      east side of band A  R0           band A     grad          ref pixels 0
C3      against C2           MY           band B     ref pixels 1  cur census
C4      east side of band B  R0           band B     ref census 0  ref census 1
C5      against C4           MY           band C     ref census 2  ref census 3
C6      east edge            R0           band C     ref census 4  ref census 5
======  ===================  ===========  =========  ============  ============

The current-pixel macro (42 um tall) stands alone at the north end of band
A, MY, at least 10 um from C1. Band A holds refinement, the output packer and
the register port, band B the input registers, census, seeds and tile
control, and band C the cost array with its window register at the centre.
A fence holds the cost array in band C during global placement and keeps
the other units out of it. It is removed after global placement, because
the buffers that later stages add would join no group and be kept out.

Both streams sit on the south edge in the vision fabric's order, west to
east: ``m_axis_tdata`` bit 0 to 63, ``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tlast``, then ``s_axis_tdata`` bit 0 to 127, ``s_axis_tvalid``,
``s_axis_tready``, ``s_axis_tlast`` and ``s_axis_tuser``. The output group
lies under band A and the input group under band B, on M5 and M7. The west
edge holds ``clk`` and ``rst_n`` at mid-height, the register port above them
and the scan pins below, on M4 and M6. ``clk`` and ``reg_clk`` are on M6, so
that every clock net starts on M5 to M7.

Clock tree, scan and power grid
===============================

Each clock pin drives a BUFx4 beside it, and the tree is built from that
buffer's output. The clock gates are sized from ICGx1 to ICGx4 before
the tree is built, because an ICGx1 cannot drive the root of its gated
subtree within the 45 ps transition limit. The tree builder then builds
one tree for the ungated registers and one for each clock gate, and
balances them. Nets from the clock pin to the last buffer level are
routed on M5 to M7 with double spacing, and the leaf nets reach
the registers from M2 up. Their width stays at the default, because the
kit's width tables allow no width between the default and five times it
on M5 to M7. The targets are 45 ps of clock transition at
SS, 30 ps of skew at the port registers and about 300 ps of insertion.

The SRAM clock pins are left off the tree while it is built, because the
tree builder would give them a tree of their own ahead of the registers.
Each SRAM then gets a copy of the nearest leaf buffer of the ungated
tree, beside that buffer and driven from its input, and clock wires over
70 um get repeaters.

The clock drivers are repaired against 36 ps at SS on the placement
estimate in the tree stage, and against 44 ps on the extracted wires in
the ECO, which leaves room below the 45 ps limit for the routed wires. A net over the target
gets the next drive strength of its driver. A net that is still over at
its largest driver is limited by its wire, so its loads are cut in two
along their longer side, and the far half gets a copy of the driver
beside the original, which adds one input pin to the net above and no
wire.

The port budgets count from the mean clock arrival at the registers, so
a register on a port path must be clocked within 30 ps of that mean.
Once the tree is built and the SDC read, each such flop that is more than
15 ps early at SS gets a BUFx2 in front of its clock pin, shared with
the other early flops of its leaf net, one stage a round for up to four
rounds. Clock gates and SRAMs on port paths keep their clocks. Clock
wires are estimated with M5's resistance at every stage, because the
nets above the leaf level are routed on M5 to M7.

Hold is repaired twice once the tree is built. The first pass treats
each endpoint once with buffers. The second may also use the HB delay
cells, which synthesis does not use, and closes the scan hops between
gated subtrees, where the skew exceeds what one buffer can cover.

The plan's own trunk along the mid-height channel, with a spine in each
band, is not built yet. The tree builder places the trunk, and the 20 um
corridor kept by soft blockages at placement is not used by it.

The scan flops are stitched after global placement into eight chains.
Chains 0 to 6 hold the clk registers and are of equal length. Chain 7
holds the 38 reg_clk registers. The flops are taken by clock group, which
is the set of flops behind one clock gate, or the ungated flops of one
40 um tile. Before hold repair in run R4, scan hops between two gated
subtrees failed hold at FF by up to 64 ps, because their clock paths part
near the top of the tree. Each group is therefore kept together in one
chain wherever the chain lengths allow. The groups are taken south first
by mean height and cut into seven runs, so that only the group at each cut
is split between two chains. A chain starts in the group nearest its
scan_in pin and ends in the group nearest its scan_out pin. Between them
it visits the other groups of the upper half of its run eastward and those
of the lower half westward. Inside a group each flop is followed by the
nearest one not yet taken, and crossed hops are then undone. The two
stages of each synchronizer stay next to each other in their chain, and no
chain ends on a first stage. The scan flops have QN only, so a chain
inverts at every flop.

Grade settings
==============

The grade is built by script from the installed kit at build time and only
tightens. Its Liberty copies cap every transition limit at 75 ps and keep the
kit's delays. Aging is a late-only derate in the SDC at SS, because scaling
the SS tables would also lengthen the early paths that hold uses. At SS,
cells get 1.05 x 1.05 late (aging on OCV) and 0.95 early. The SRAM keeps its
one typical view at every corner, with 1.10 x 1.05 late at SS and 0.90 early.
Other corners have 5% OCV on cells and 10% on the SRAM, and nets have 5%
everywhere. The SDC sets 45 ps on clock paths and 75 ps on data.
