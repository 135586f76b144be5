===========================================================
Clock layer trials: trunk wire below M5
===========================================================

.. sectnum::

Pieces in R11
=============

The clock-layer check fails R11's routed block (``5_2_drt.odb``, commit
e6e0b17) on 2,337 pieces of trunk wire below M5. The pieces were listed
with the check's own functions (``clock_network``, ``decode``,
``check_trunk``), each with the nearest cell on its net and that cell's
pin. The following table gives them by kind, and the 2,226 wire and
patch pieces by the pin of that cell.

=====================================  ======
Piece                                  Count
=====================================  ======
M4 wire outside the margin             1,100
M3 wire outside the margin             672
M2 wire outside the margin             99
patch outside the margin (M2 to M4)    355
access over 0.5 um per cell            111
at a buffer input (``A``)              1,716
at a clock gate input (``CLK``)        86
at a driver output (``Y``, ``GCLK``)   424
=====================================  ======

A sample of 20 pieces (fixed seed) was read wire by wire, and 13 of
them have the same shape. The pin is the M1 strip at the cell's edge
(``A`` of BUFx12 lies 0.018 to 0.036 um from its left edge). V1 and V2
stand together on the pin's access point. M3 then runs 0.16 to 0.45 um
north or south, out of the cell, to a V3 and a short M4 jog (3 to
100 nm) to the M5 track, where V4 meets the trunk's M5 wire. Where the
pin is an output at the far edge, an M2 run out of the cell takes the
place of the M3 run. That V4 stands on the first M4 track inside the
gcell that holds the pin, on the side from which the M5 wire arrives.
For example, ``clkbuf_2_1__f_u_ctrl/gen_front_word[33].word_clk`` has
its cell at y = 157.68 to 157.95 um and its pin gcell at 157.32 to
157.89 um. The M5 wire ends at 157.356 um and M3 rises from there to
the pin at 157.725 um. Of the other seven, two are nets between two
adjacent delay buffers that are routed on M2 and M3 alone, one passes
over the pin on M5 and turns back on M6 and M4, and four are M4 runs
of 0.1 to 1.4 um that join two M5 wires beside or away from the cell.

The global router gives every trunk net M1 to M4 over the whole gcell of
each pin (0.57 um square), and the cell with its 0.1 um margin is 0.47
um high. Inside that gcell a drop at the first M4 track and a drop over
the pin cost the same, and the detailed router takes, of two equal-cost
points, the one nearer the centre of the net's pins. Of the 1,871 wire
pieces, 1,536 (82%) lie on the side of their cell that faces that
centre.

Trials
======

The trials ran on a window of R11's global-route database
(``5_1_grt.odb``): 40 by 50 um at (135, 120) um, the densest part of
the pieces, with every cell whose box lies outside it removed and the
global route guides kept. Each trial ran the detailed router for its
first two passes (``-droute_end_iter 1``) at 3 threads. The pieces are
counted by the check's rule where their nearest cell lies inside the
window less 3 um at each edge, where R11 itself has 501 pieces on 129
nets. The window cut, the trunk list and the counts were scripts of
the trials, which are not committed.

The following table gives the trials.

=====  ========================================  ======  =====  ======================  ==========  ======
Trial  Setting                                   Pieces  Nets   Trunk M2, M3, M4 (um)   Violations  Router
=====  ========================================  ======  =====  ======================  ==========  ======
R11    whole block, to its own end               501     129    24.1, 72.7, 91.1        0           n/a
L1     trunk nets alone, other nets removed      412     102    26.2, 57.3, 72.4        5           546 s
L2     every net                                 407     103    19.5, 56.9, 74.9        176         1,110 s
L3     L1 less the trunks' M2 to M4 guides       failed  n/a    n/a                     n/a         n/a
L4     trunks first, other nets special          failed  n/a    n/a                     n/a         n/a
L5     trunks first with keep-outs, then L2      failed  n/a    n/a                     12          2,393 s
=====  ========================================  ======  =====  ======================  ==========  ======

L1 and L2 leave the same pieces, so the other nets and their crowding
of M2 to M4 beside the buffers are not the cause, and placement padding
around the tree's buffers would not remove them. L3 stopped while the
guides were read (``DRT-0218 Guide is not connected to design`` and
``DRT-0229 genGuides_split split_indices is empty on M5``), because
the router needs guides on every layer between the pin and M5. L4,
the first form of L5 below, stopped the same way (``DRT-0218``) on the
guides of the nets that it had marked special, so L5 held those guides
aside.

Trunks first
============

The evidence points at the router's freedom inside the pin's gcell,
not at the neighbours, so the next trials took that freedom away from
the trunks alone. M2 to M4 were kept out in a 2 um ring around every
cell on a trunk net, except within the check's 0.1 um of each such
cell, while the trunk nets were routed. The trunk nets were read from a
list, since the window cuts the clock ports' first buffers away.

L5 did this in a pre-hook of the detailed routing stage. It marked
every other net special, held its guides aside, routed the 128 trunk
nets for two passes and was to restore the nets, their guides and the
free layers for the router of L2. The router routed the trunks and then
stopped while it wrote its result into the database, on the access
points of the cells on the nets marked special::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

L6 routed the trunks with the same keep-outs in a session of its own,
on the database of L1 with every other net removed. L7 copied L6's
trunk wires into the database of L2 (``dbWire::append``, since both
come from the same database and share layer, via and rule numbers) and
ran L2's router, which keeps every net that already has wire. The
following table compares them with L1 and L2.

=====  ===============================  ======  =====  ======================  ==========  =======
Trial  Setting                          Pieces  Nets   Trunk M2, M3, M4 (um)   Violations  Router
=====  ===============================  ======  =====  ======================  ==========  =======
L1     trunks alone                     412     102    26.2, 57.3, 72.4        5           546 s
L2     every net                        407     103    19.5, 56.9, 74.9        176         1,110 s
L6     trunks alone with keep-outs      158     62     22.0, 31.2, 46.2        12          2,438 s
L7     L6's trunks, then L2's router    158     62     22.0, 31.2, 46.2        219         1,504 s
=====  ===============================  ======  =====  ======================  ==========  =======

L6 leaves 158 pieces against L1's 412, for 0.7% more trunk wire. Every
piece that remains inside the counted window lies within 0.1 um of a
trunk cell. Of these 95 lie in the window of a neighbouring trunk cell
that is not on the piece's own net, and 41 run from one cell's window
into the next, so the keep-outs hold and the remaining pieces use the
windows that other trunk nets need. The other 28 pieces are cells with
more than 0.5 um of access wire inside their own window. The keep-outs
cost the router 4.5 times L1's time on the same nets.

L7 leaves exactly L6's pieces and trunk wire, so the stage's router
kept the copied trunks through both passes. It ended them with 219
violations against L2's 176 and took 1,504 s against 1,110 s, because
the other nets now route around fixed trunks. Whether those violations
clear as R11's did by its sixth pass was not run.

Recommendation
==============

The next rebuild keeps its clock tree and routing stages as they
are. Placement padding around the tree's
buffers is not recommended, because L1 and L2 leave the same pieces
with and without the nets that it would move away.

The change that the evidence supports is a trunk pass ahead of the
detailed routing stage's router, in a session of its own as in L6, with
its wires copied in as in L7. It belongs to the detailed routing stage,
as its pre-hook, moves no cell and adds under 1% of trunk wire. It
removed 62% of the pieces in the window, not all, and its time and
memory on the whole block are not known. It is not committed to the
flow, since the form that ran inside the stage (L5) stopped the router
and the two-session form has run only on the window.

Not checked
===========

No trial ran on the whole block. L1 was first started on the whole
block with every cell in place. It reached 16 GB at 12% of its first
pass at 3 threads and was stopped, so the memory of a trunk pass on
the whole block is not known. The trials ran two router passes, not
the router to its own end as R11 did, and counted pieces on cut nets
inside the window, so they compare with each other and not exactly
with R11. Timing was not read, since no trial changed a cell, and the
extraction of copied wires was not tried. The layout pictures of the
pieces were looked at but are not part of this record.
