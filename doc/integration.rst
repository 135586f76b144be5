==================================================
Helmond-OFE optical-flow engine: integration notes
==================================================

.. sectnum::

Design
======

The chip holds two copies of the block ``ofe``, one for each front camera.
Each copy is the same hard block, with its own streams, register port,
resets and scan chains, and nothing in the block ties the two together.
The block is the routed database of run R17, which ``make signoff``
built in a clean clone of commit 5b68049 on the RTL of b0994d4. The
stages up to placement came from the build folder of run R16, which had
the same inputs, and the tree stage from a trial run of ``make cts`` on
the same inputs (trial R17t). Make then ran the global route, the
detailed route, the ECO with its reroute, the final stage, the views and
the sign-off command without a stop. The block is not signed off
(section Estimates and open items).

The RTL of b0994d4 meets the interface specification in the two places
where the RTL of db48349, from which run R13 was built, broke it. Its
input port gives a tile the LAMBDA and ALPHA2 that stand at the header's
transfer, and loads HEADER then (the interface specification, section
Register port). Its register port makes no access while a port reset is
asserted, where the older RTL made accesses with the idle bus for 10 to
15 ``clk`` cycles after a port reset fell during an access (the
interface specification, section Concurrent events). STATUS also no
longer reads idle for a cycle between a tile's search and its first
refinement pass, or while a header waits in the input buffer. Commits
f69cb16 and b0994d4 make these changes.

``make views`` writes the hand-off views of the routed block to
``build/views``. The LEF abstract and the Liberty models described below
are R17's views. The following table lists the views.

==================  ============================================================
View                Contents
==================  ============================================================
Liberty             one timing model for each of SS, TT and FF, mode func
LEF                 abstract with the pins and the used layers blocked
netlist             with and without supply pins
SPEF                extracted parasitics of the routed block
GDS                 the routed block, with the SRAM macros as empty cells
SDC                 modes func and shift, port delays resolved
==================  ============================================================

Every figure below names its run, and section Sources of the figures
says how each was obtained. The figures of R17 come from R17's views,
its first sign-off run and the project's own checks in that run.

Pins
====

The 302 signal pins lie on the die boundary of the south and west edges,
and the north and east edges have none. Each pin is 0.5 um long and one
minimum wire wide (24 nm on M4 and M5, 32 nm on M6 and M7). Neighbouring
pins alternate between two layers, so pins on one layer are two steps
apart. The following table gives the groups of R17's LEF abstract, each
in the order of its ports.

=====  ===============  =================================================  ====  ======  =========  ==================
Edge   Group            Ports in order                                     Pins  Layers  Step (um)  Span (um)
=====  ===============  =================================================  ====  ======  =========  ==================
south  output stream    ``m_axis_tdata[0]`` to ``[63]``,                   67    M5, M7  0.953      x 19.36 to 82.24
                        ``m_axis_tvalid``, ``m_axis_tready``,
                        ``m_axis_tlast``, west to east
south  input stream     ``s_axis_tdata[0]`` to ``[127]``,                  134   M5, M7  0.477      x 116.41 to 179.79
                        ``s_axis_tvalid``, ``s_axis_tready``,
                        ``s_axis_tlast``, ``s_axis_tuser[0]`` to ``[2]``,
                        west to east
west   clock and reset  ``clk`` above ``rst_n``, at mid-height             2     M6, M4  0.196      y 114.25 to 114.45
west   register port    ``reg_clk``, ``reg_rst_n``, ``reg_req``,           81    M6, M4  0.192      y 114.64 to 130.00
                        ``reg_we``, ``reg_addr[0]`` to ``[11]``,
                        ``reg_wdata[0]`` to ``[31]``, ``reg_ack``,
                        ``reg_rdata[0]`` to ``[31]``, upward
west   scan and test    ``scan_en``, ``test_mode``,                        18    M6, M4  0.192      y 114.06 to 110.80
                        ``scan_in[0]`` to ``[7]``,
                        ``scan_out[0]`` to ``[7]``, downward
=====  ===============  =================================================  ====  ======  =========  ==================

In each stream group the first pin is on M5, so the even bits of both
data buses are on M5 and the odd bits on M7. ``clk``, ``reg_clk`` and
``reg_rst_n`` are on M6. From ``reg_req`` upward the layers alternate
starting on M4, so the even bits of ``reg_addr`` and ``reg_wdata`` are on
M4 and the even bits of ``reg_rdata`` on M6. Below the clock pair,
``scan_en`` is on M6, ``test_mode`` on M4, and the even bits of
``scan_in`` and ``scan_out`` on M6.

Coordinates are pin centres from the die's south-west corner. The step is
the mean pitch of the group. The pin script spreads each group evenly and
then moves every pin to the nearest routing track of its layer, so single
steps range from 0.908 to 1.004 um in the output group, from 0.428 to
0.524 um in the input group and from 0.188 to 0.196 um on the west edge.
The pins of R17 are those of R13, R12 and R11.

Clock interface
===============

``clk`` (1.1 GHz) and ``reg_clk`` (200 MHz) are asynchronous to each
other. Each clock pin drives a BUFx16f placed beside it, whose output net
is the root of the block's tree (the block plan, section Clock tree, scan
and power grid). In R17's SS model each clock pin loads the chip's
driver with 2.58 fF, and in the FF model with up to 3.08 fF.

Every port is timed against the clock edge at the block's registers, not
at its clock pin (the interface specification, section Interface timing).
The reference is the mean latency of the clock's registers, each taken
midway between its early and late arrival, with the SRAMs left out. The
SDC places each port delay on the clock pin of the register whose latency
lies nearest that mean, and it chooses the register afresh in every
session, so it differs between corners.

The following table gives the insertion of both clocks at their registers
and the reference of the port budgets in R17.

======  =======  =========  ========  =========  ========  =========  ==============
Corner  Clock    Registers  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Reference (ps)
======  =======  =========  ========  =========  ========  =========  ==============
SS      clk      22,945     413.1     439.2      485.9     72.8       402.6
SS      reg_clk  38         78.6      79.1       79.8      1.2        71.8
TT      clk      22,945     304.8     326.7      363.2     58.5       306.1
TT      reg_clk  38         58.0      58.5       59.1      1.1        54.3
FF      clk      22,945     255.2     275.5      307.9     52.7       258.5
FF      reg_clk  38         48.4      48.9       49.5      1.1        45.6
======  =======  =========  ========  =========  ========  =========  ==============

Min, mean and max are the late arrival of the rising edge at the register
clock pins, with the SDC's derates (aging included at SS) and the SDC's
BUFx2 driving the clock pin. The reference is lower than the late mean
because it lies midway to the early arrival. The sign-off command's own
mean arrival of each clock equals the reference to 0.1 ps at every
corner. The 13 SRAM clock pins on ``clk`` arrive between 381.3 and
506.5 ps at SS, which is an estimate because their pin load comes from
the typical-only view.

The chip's tree must deliver the edge at its own stream registers one
reference latency after the edge at the block's ``clk`` pin, and the edge
at its register-port registers one reference latency after the edge at
``reg_clk``. Both copies have the same figures. Note that the chip's own
driver at the pin replaces the SDC's BUFx2, and a weaker one lengthens the
block's insertion.

The flow's port clock step delays each register on a stream, register
port or scan port path that is more than 15 ps early at SS. In R17 the
468 such registers on ``clk`` lie between 11.6 ps before and 19.6 ps
after the reference at SS, and the 34 on ``reg_clk`` within 0.6 ps. At
TT and FF the ``clk`` registers lie between 8.2 ps before and 18.3 ps
after it, so none is more than 30 ps from the reference at any corner.
The sign-off command's port-skew check takes its own set of port
registers, 419 on ``clk`` and 34 on ``reg_clk`` in mode func. Its worst
register on ``clk`` is ``u_refine/g_lane[1].u_lane/flow[21]``, 19.6 ps
after the reference at SS against a limit of 45.5 ps, and the check
passes at SS, TT and FF in both modes.

The Liberty models carry the clock tree paths of each clock, which are
the earliest and the latest arrival of the rising edge at its registers.
The models are written without a driving cell at the clock pin and with
no source latency. The following table gives them (R17).

======  ========================  ========================
Corner  ``clk`` min, max (ps)     ``reg_clk`` min, max (ps)
======  ========================  ========================
SS      326.3, 449.6              57.7, 60.6
TT      260.3, 352.2              45.5, 47.9
FF      223.5, 299.0              38.7, 40.8
======  ========================  ========================

The ``reg_clk`` figures lie 19 to 21 ps below the table of insertion at
SS, 11 to 13 ps at TT and 9 to 10 ps at FF. The ``clk`` minimum lies
86.8 ps below at SS and the maximum 36.3 ps (TT 44.5 and 11.0 ps, FF
31.7 and 8.9 ps). In R11 both ends of both clocks lay below the table
by about what the SDC's BUFx2 adds at the clock pin (45 to 48 ps on
``clk`` at SS). A driver adds the same to both ends, so it does not
explain the different figures for the two ends of ``clk`` in R12, R13
and R17, and their cause was not traced. The models include the
block's insertion in their arcs, so the chip's timing with them needs
none of these figures. The table of insertion above is the one to
balance the chip's tree with.

Port timing
===========

The port budgets are those of the interface specification, section
Interface timing, counted from the reference edge of the port's clock. A
minimum of 0 means that the outside register may change its output from
that edge on. The following table gives the budgets of both SDC modes.

======================================================  =======  =====  ==========  ==========
Ports                                                   Clock    Mode   Input (ps)  Output (ps)
======================================================  =======  =====  ==========  ==========
``s_axis_*``, ``m_axis_*``                              clk      both   0 to 400    0 to 450
``reg_*`` but ``reg_clk``, ``reg_rst_n``                reg_clk  both   0 to 2,500  0 to 2,500
``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``   clk      shift  0 to 4,000  0 to 4,000
``scan_in[7]``, ``scan_out[7]``                         reg_clk  shift  0 to 4,000  0 to 4,000
``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``   clk      func   0 to 363.6  0 to 363.6
``scan_in[7]``, ``scan_out[7]``                         reg_clk  func   0 to 2,000  0 to 2,000
======================================================  =======  =====  ==========  ==========

``rst_n`` and ``reg_rst_n`` are asynchronous. Each must reach the first
stage of its synchronizers within 909 ps in mode func and within 6 ns from
the pin in mode shift, where ``test_mode`` takes it to every register of
its domains. ``scan_en`` and ``test_mode`` are held constant in both
modes, at 0 in func and at 1 in shift, so neither is timed as a signal.
The SDC drives every input from a BUFx2 and loads every output with 5 fF.
A weaker driver or a larger load on the chip side slows the port nets
beyond what sign-off saw.

``make views`` writes a Liberty model of each corner from the routed
database, each in a session of its own, in mode func. The models come
from the func SDC without its driving cell and with no source latency,
so that the chip's own drivers and tree apply, and the SS model carries
the aging derate. Their arcs are counted from the edge at the block's
clock pin and so include the block's insertion. A negative setup means
that the data may arrive after the edge at the pin. The following table
gives the worst setup and hold of each input group in the models of R17,
each the larger of rise and fall.

=========  ========================================  =======  ======  ======  ======  ======  ======  ======
Group      Ports                                     Clock    Setup   Setup   Setup   Hold    Hold    Hold
                                                              SS      TT      FF      SS      TT      FF
=========  ========================================  =======  ======  ======  ======  ======  ======  ======
stream     ``s_axis_tdata``, ``s_axis_tvalid``,      clk      -83.8   -100.5  -108.7  229.2   193.3   178.6
           ``s_axis_tlast``, ``s_axis_tuser``,
           ``m_axis_tready``
request    ``reg_req``                               reg_clk  34.2    19.0    11.9    2.8     7.1     12.7
register   ``reg_we``, ``reg_addr``,                 clk      52.3    1.5     -27.6   336.7   272.6   240.8
           ``reg_wdata[0]`` to ``[15]``
reset      ``rst_n``                                 clk      -330.1  -269.8  -236.6  none    none    none
reset      ``reg_rst_n``                             clk      -331.1  -270.0  -236.4  none    none    none
reset      ``reg_rst_n``                             reg_clk  -3.0    -8.0    -9.5    none    none    none
scan       ``scan_in[0]`` to ``[6]``                 clk      -132.3  -124.4  -119.7  261.6   214.0   186.3
scan       ``scan_in[7]``                            reg_clk  18.6    8.2     2.7     11.0    14.4    15.2
=========  ========================================  =======  ======  ======  ======  ======  ======  ======

Values are in picoseconds. The following table gives the range of
clock-to-output delay of each output group at a 5 fF load, again the
larger of rise and fall (R17).

=========  ========================================  =======  ==============  ==============  ==============
Group      Ports                                     Clock    SS (ps)         TT (ps)         FF (ps)
=========  ========================================  =======  ==============  ==============  ==============
stream     ``m_axis_tdata``, ``m_axis_tvalid``,      clk      557.0 to 757.4  427.4 to 580.3  356.4 to 484.6
           ``m_axis_tlast``, ``s_axis_tready``
register   ``reg_ack``, ``reg_rdata``                reg_clk  190.4 to 226.0  137.0 to 165.5  107.1 to 131.1
scan       ``scan_out[0]`` to ``[6]``                clk      554.8 to 743.2  420.6 to 554.6  346.8 to 448.9
scan       ``scan_out[7]``                           reg_clk  217.4           156.1           122.5
=========  ========================================  =======  ==============  ==============  ==============

``reg_we``, ``reg_addr`` and ``reg_wdata`` go straight to core registers,
where the synchronized request qualifies them, so the models relate them
to ``clk``. The chip must not time them as signals synchronous to
``clk``. Its constraints must bound them as the block's SDC does, with a
maximum delay of 3,409 ps (the 2.5 ns input budget and one core period)
from the ``reg_clk`` edge, without clock latency, and no hold check. The
reset arcs stand for the 909 ps bound of the func SDC and have no hold
arc. ``scan_en``, ``test_mode`` and ``reg_wdata[16]`` to ``[31]`` have no
arc, the first two because the func SDC holds them at 0 and the others
because no register reads them.

Each output has one clock-to-output arc, which a chip tool uses for setup
and for hold alike. The models are of mode func only. Mode shift is timed
with its SDC on the netlist and SPEF of the views.

Power
=====

The following table gives the power of one copy in R17. Leakage is
given for the standard cells and the SRAM macros apart, because the
macros have only a typical view and their figure is an estimate at every
corner. The power at the workload comes from the sign-off run, which
measures it at TT only. The leakage comes from the layout figures
script, which reads each corner in a session of its own.

=====================================  ================  ================  ================
Figure                                 SS                TT                FF
=====================================  ================  ================  ================
Power at the workload, sign-off        not measured      141.2 mW          not measured
Power at the workload, Liberty only    not measured      103.2 mW          not measured
Leakage, standard cells                3.293 mW          0.431 mW          0.256 mW
Leakage, SRAM macros (estimate)        1.676 mW          1.676 mW          1.676 mW
Leakage, total                         4.969 mW          2.106 mW          1.932 mW
=====================================  ================  ================  ================

The kit's Liberty corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25
C, and FF at 0.77 V and 0 C, so the standard-cell leakage is highest at
SS, where the temperature is highest. The leakage rows use the tool's
default switching activity. With the workload's activity the sign-off run
gives 0.50 mW of standard-cell leakage at TT, because the leakage of a
cell depends on the state of its pins. R13 gave 3.084, 0.397 and
0.235 mW of standard-cell leakage at SS, TT and FF by the same method.

The sign-off figure is the sign-off command's power of the final netlist
with extracted parasitics, in mode func with ``clk`` at 909 ps, over the
bench's workload run (22.0 us, 12 tiles). Its switching activity covers
every one of the 501,831 pins. That run drives the engine at its full
tile rate, whereas a camera loads it to 48.9% (the block plan, section
Load). The power of the engine while it waits between tiles is not
measured. The following table gives the command's split of the sign-off
figure in R17.

===============  ========
Group            TT (mW)
===============  ========
clock            25.1
sequential       16.1
combinational    21.1
SRAM macros      78.9
total            141.2
===============  ========

The clock power is 3.2 mW above R13's (21.9 mW). The 652 buffers of
R17's raise step, which delay its early register groups, draw 6.77 mW
(R13: 540 buffers, 5.74 mW). The SRAM figure holds two parts. The
macros' own typical-only Liberty gives 40.9 mW, about 3.1 mW for each,
almost all of it internal power at the clock pin. The sign-off
configuration adds the specification's SRAM power on top, 3 mW for each
of the twelve 256x128 macros and 2 mW for the 256x64 macro, 38.0 mW in
all. Both parts are estimates. The Liberty-only figure in the table
above is the command's power without the added part. Because the
Liberty view already draws about the specification's power, the sign-off
figure may count the SRAMs twice, so the chip's budget should allow for
any value between 103.2 mW and 141.2 mW.

Supply
======

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its
supply pins are the M9 straps of its grid. The following table gives the
grid.

=====  ==========  ==========  ============  ==========  ============================================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Use
=====  ==========  ==========  ============  ==========  ============================================
M1     rails       0.018                     0.54        row rails
M2     rails       0.018                     0.54        row rails, joined to M5
M5     vertical    0.120       0.072         5.40        straps, crossing the macros' M4 supply stripes
M6     horizontal  0.288       0.096         5.40        straps
M7                                                       no straps, kept for signals and clock trunks
M8     horizontal  1.600       3.800         10.80       straps, reached from M5 by stacked vias
M9     vertical    1.600       2.000         10.80       straps and the block's supply pins
=====  ==========  ==========  ============  ==========  ============================================

On M9 the block has 27 ``VSS`` and 27 ``VDD`` straps, each 1.6 um wide
and running from y = 2.15 to 226.54 um. Their centres lie at
x = 3.16 + 10.8 k um for ``VSS`` and x = 6.76 + 10.8 k um for ``VDD``,
with k from 0 to 26, so each pair is 2.0 um apart and the first ``VSS``
strap starts 0.2 um inside the core's west edge. The chip feeds them
through V9 from straps on the pad layer, or with M9 wires in line with
them. R17's LEF abstract gives these pins as R13's, R12's and R11's
did.

The static IR drop of R17 is 0.94% (6.61 mV) on ``VDD`` and 1.45%
(10.2 mV) on ``VSS`` at TT (0.70 V), against the limit of 2% for each
rail. The worst ``VDD`` point is at a buffer of the clock tree beside
the west edge of the macro ``u_grad`` (``clkbuf_copy_29``, x = 79.65,
y = 166.05 um), and the worst ``VSS`` point at a raise buffer below the
clock gate of ``u_ctrl/gen_front_word[6]`` (x = 185.87, y = 138.24 um).
R13 gave 1.17% and 1.48% at 137.6 mW. The worst ``VSS`` point lies on
the ``VSS`` rail at y = 138.24 um, on the halo edge of the macros
``u_ref_census_0`` and ``u_ref_census_2``. R13's worst ``VSS`` point lay
on the same rail at the halo edge of ``u_grad`` and ``u_ref_pixels_1``,
on a stretch with no via stack to M5 over 43 um, and the via stacks
near R17's point were not read. The grid and the source points are
those of R11 (run record of R12's IR drop). The drop is an estimate,
resting on the following assumptions:

* every M9 pin is an ideal source, because the sign-off configuration
  names no source points, so each net is fed over its 27 pin shapes,
* the current is that of the sign-off power above, 141.2 mW at TT, which
  includes the SRAM power of both parts,
* each 256x128 macro draws 3 mW and the 256x64 macro 2 mW beyond its
  Liberty power, as the specification states,
* the layer resistances are those that the sign-off command sets, for
  example 0.401 ohm a square on M8 and M9.

The drop of the chip's own grid up to the M9 pins adds to the block's, so
the chip's share and the block's must together stay within the chip's
limit. Against a limit of 2% on the sum, R17 leaves the chip 0.55% on
``VSS`` and 1.06% on ``VDD``.

Resets and test mode
====================

Both resets are asynchronous inputs, each synchronized by two stages into
every domain that it resets, and every register behind them resets
synchronously. The following table gives the resets (the interface
specification, section Resets, and the block plan, section Clocks, resets
and modes).

=============  ======  ================  ==================  ==========================================================
Pin            Active  Synchronized to   Least time low      Effect
=============  ======  ================  ==================  ==========================================================
``rst_n``      low     clk               3 clk periods       engine and register file cleared, tiles in flight dropped,
                                                             ``s_axis_tready`` and ``m_axis_tvalid`` low
``reg_rst_n``  low     reg_clk and clk   3 reg_clk periods   register port handshake cleared on both sides, engine and
                                                             register values kept
=============  ======  ================  ==================  ==========================================================

A reset is seen by the logic two clock edges after its pin falls and ends
two edges after it rises. Both clocks must run during reset. The normal
start is as follows.

1. Start ``clk`` and ``reg_clk``.
2. Hold ``rst_n`` and ``reg_rst_n`` low for their least low times.
3. Release them. ``s_axis_tready`` is low in the first cycle after the
   core reset ends and rises within 4 cycles.
4. Send a header with row_start set. Until it comes, the input port takes
   and discards every beat and sets STATUS.resync.

A register request raised during a core reset waits without an
acknowledge until the reset ends and then completes. In R17's sign-off
run the bench's reset runs passed on the RTL and on the final netlist,
and the four-state run found every control output known during reset and
for 400 cycles after it.

``test_mode`` at 1 takes each reset straight from its pin, past the
synchronizers, and holds ``s_axis_tready``, ``m_axis_tvalid`` and
``reg_ack`` low, so that neither stream nor the register port transfers.
While both resets stay high the registers keep their values. When
``test_mode`` is lowered again with both resets high and ``scan_en`` low,
the streams and a pending register access go on where they stopped. A scan
test is run in the following order.

1. Raise ``test_mode`` with both clocks running.
2. Raise ``scan_en`` and shift (section Scan chains).
3. Lower ``rst_n`` and ``reg_rst_n`` with ``test_mode`` and ``scan_en``
   still high, because the shift leaves pattern data in every register.
4. Lower ``scan_en`` and run at least 3 edges of each clock with
   ``test_mode`` still high, so that the reset synchronizers load their
   resets while ``test_mode`` bypasses them.
5. Lower ``test_mode`` with both resets still low.
6. Release the resets. The block then starts as in steps 3 and 4 of the
   normal start.

The bench's ``test_mode`` run lowers ``scan_en`` and ``test_mode`` together
after 16 cycles with both resets low, so it does not follow steps 4 and 5.
That run passed on the RTL and on R17's final netlist.

Scan chains
===========

The block has full scan, with the clock gates opened by ``scan_en``. Its
22,983 flops are stitched into eight chains by placement, and chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. The following table gives
the chains of R17.

=========  ========  ===========  ===========================
Chain      Clock     Flops        Pattern at ``scan_out``
=========  ========  ===========  ===========================
0 to 5     clk       3,278 each   true
6          clk       3,277        inverted
7          reg_clk   38           true
=========  ========  ===========  ===========================

A shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns (100 MHz), which is mode shift of the SDC. The kit's scan flops have
QN only, so every flop inverts and a chain of odd length returns its
pattern inverted. The longest chain loads in 3,278 shifts, or 32.8 us.
The flow writes the order of every chain to its report
``build/flow/reports/scan_chains.txt``, which the pattern generator needs
because the order follows placement. In R17 the scan shift simulation
moved a 256-bit pattern through all eight chains of the final netlist,
and mode shift met setup with 346.0 ps of slack at SS and hold with
5.8 ps at FF. A capture cycle, with ``scan_en`` at 0 and ``test_mode`` at
1, is not one of the timed modes. The two copies bring 16 chains to the
chip.

Two copies on the chip
======================

Each copy is a rectangle of 296.03 x 228.69 um (die area 67,698.6 um^2),
with a core of 291.71 x 224.37 um inset by 2.16 um (R17). The block uses
M1 to M7 for signals and M8 and M9 for its supply, which also has straps
on M5 and M6.

The LEF abstract of R17 blocks M1 to M9 and the threshold-voltage layers
over x = 0 to 293.87 um and y = 0 to 226.93 um, which is the die less a
strip of 2.16 um along the east edge and 1.76 um along the north edge
(R13: 1.77 um). The chip's router may use those strips.
Over the rest of the block the chip can route only on the pad layer, for
example its supply straps.

The following table gives the effect of each orientation.

===========  ============  ==============================  =========================
Orientation  Stream pins   Stream order                    Register, clock, scan pins
===========  ============  ==============================  =========================
R0           south edge    west to east, the fabric order  west edge
MX           north edge    west to east, the fabric order  west edge
MY           south edge    east to west, reversed          east edge
R180         north edge    east to west, reversed          east edge
===========  ============  ==============================  =========================

Both copies should take the same orientation, R0 or MX, so that each shows
the vision fabric its pin order. Both keep the M9 straps at the same x
positions. Where the chip continues the straps on M9, each copy's origin
must put its straps on the chip's own strap positions, and the two origins
then differ by a multiple of 10.8 um in x.

The block places no cell within 2.16 um of its die edge, and keeps the
same halo around each of its macros. The chip should keep its own rows
2.16 um clear of each copy, and the copies at least twice that apart.
Where one copy stands east of the other, the channel between them carries
the 101 west-edge nets of the eastern copy, which enter between y = 110.8
and 130.0 um on M4 and M6. Its width is set by the chip's routing of those
nets.

Estimates and open items
========================

The following figures rest on estimates:

* SRAM timing. The fakeram macros have one typical view, used at every
  corner with a 10% derate and aging at SS, so every path through a macro,
  and the Liberty models' arcs that include one, is an estimate. So are
  the SRAM clock arrivals.
* SRAM power. Both the macros' Liberty power (40.9 mW) and the
  specification's 38 mW added to it are in the sign-off power and the IR
  drop, and the SRAM leakage is the typical value at every corner.
* IR drop. It is static, with ideal sources at every M9 pin.
* SRAM layout. The macros have an abstract and no layout, so the GDS holds
  them as empty cells, and the chip's DRC and LVS can't see inside them.

The block is not signed off. The first sign-off run of R17 ran the
command on R17's GDS in the clone of 5b68049, with the views and pending
list committed before R17, and its verdict is as follows::

    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

That run compared the views committed before R17 with R17's own, so its
rebuilt item fails on the LEF abstract and on all three Liberty models.
A second run on c61b18c, which holds R17's views and pending rows,
read the same database, and its verdict is as follows::

    SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

In the first run routing is clean, DRC and LVS pass, and setup and hold
are met in both modes at SS, TT and FF (setup +5.5 ps at SS, hold
+5.8 ps at FF). Every clock pin is within 45 ps at SS on the extracted
wires (worst 44.4 ps at ``clkbuf_repeat98169/A``), and the command
finds every register clock pin within it at TT (worst 31.9 ps). No port
register lies more than 30 ps from its clock's mean at any corner. The
following misses stay open and go with R17's GDS into a chip built from
it:

* Data transition, with 17 pins over 75 ps at SS, 3 at TT and 2 at FF,
  the same in both modes. Thirteen of them are in the warp unit, two in
  ``u_grad``, one at the top level and one in ``u_cur_pixels``. The
  worst at SS are 125.3 ps at ``u_refine/u_warp/wire98129/A``, 107.1 ps
  at ``u_refine/u_warp/_17223_/A`` and 102.5 ps at
  ``u_refine/u_warp/hold92835/A``. The same three pins miss at TT
  (101.3, 88.5 and 79.0 ps) and the first two at FF (90.6 and 80.4 ps).
  R16 had 5 such pins and R13 2, all at SS, and the pending rows cover
  SS only, so the misses at TT and FF fail the electrical check.
* Clock layers, with 2,864 pieces of trunk wire below M5 outside pin
  access (1,321 um of trunk wire on M2 to M4, 480 um of it pin access,
  against 17,372 um on M5 to M7). The report lists 1,205 trunk nets, and
  how many of them carry such pieces was not counted for R17.

The DRC deck of the flow ran on 138 of the die's 690 windows, and 55,402
markers in 16 rules that stock blocks also break were not judged. The kit
has no LVS deck, so the command traced the GDS's metal and vias to the
cells' pins and extracted no device. The power at the workload at SS and
FF and the power of the waiting engine are not measured.

Sources of the figures
======================

The following table gives the source of each figure of R17.

===========================  ==================================================================
Figures                      Source
===========================  ==================================================================
pins, blockages, straps      R17's LEF abstract ``views/ofe.lef``
clock insertion              the layout figures script (``flow/figures.py``) run by
                             ``tests/signoff.sh`` on R17, one timing session for each corner
port registers               the same script, and the sign-off command's port-skew check
reference latency            the same script, and the sign-off command's clock arrival figures
Liberty arcs                 R17's ``views/ofe_SS.lib``, ``ofe_TT.lib`` and ``ofe_FF.lib``,
                             the tables read at 5 fF
power, IR drop               the sign-off command on R17, its power and IR reports and its
                             table of the power of each instance
leakage                      the layout figures script of ``tests/signoff.sh`` on R17, one
                             session for each corner
slack, transition, DRC, LVS  the sign-off command's report on R17
clock transition at SS       the clock transition script (``flow/clock_slew.py``) of
                             ``tests/signoff.sh`` on R17
scan chains                  the flow's ``scan_chains.txt`` and the scan shift simulation of
                             ``tests/signoff.sh`` on R17
clock layers                 the clock-layer report (``flow/clock_report.py``) of
                             ``tests/signoff.sh`` on R17
===========================  ==================================================================

The figures of R17 come from its first sign-off run, in which the
command and the project's own checks read the same routed database.
Each session of the layout figures script reads only the graded
Liberty of its corner, as ``flow/config.mk`` lists it, then the routed
database, the flow's SPEF and the func SDC with ``SIGNOFF_ROLE`` set to
the corner. One corner is loaded at a time, because with several corners
loaded OpenSTA mixes their figures.
