==================================================
Helmond-OFE optical-flow engine: integration notes
==================================================

.. sectnum::

Design
======

The chip holds two copies of the block ``ofe``, one for each front camera.
Each copy is the same hard block, with its own streams, register port,
resets and scan chains, and nothing in the block ties the two together.
The block is the routed database of run R8, which run R10 rebuilt from a
clean checkout with the same figures. It is not signed off (section
Estimates and open items).

``make views`` writes the hand-off views of the routed block. The following
table lists them.

==================  ============================================================
View                Contents
==================  ============================================================
Liberty             one timing model for each of SS, TT and FF, mode func
LEF                 abstract with the pins and every used layer blocked
netlist             with and without supply pins
SPEF                extracted parasitics of the routed block
GDS                 the routed block, with the SRAM macros as empty cells
SDC                 modes func and shift, port delays resolved
==================  ============================================================

Every figure below names its run. Figures of the clock tree, power and
supply come from R8 and will change with the next routed run.

Pins
====

The 302 signal pins lie on the die boundary of the south and west edges.
Each pin is 0.5 um long and one minimum wire wide, and neighbouring pins
alternate between two layers, so that pins on one layer are two steps
apart. The following table gives the groups, each in the order of its
ports.

=====  ===============  =================================================  ====  ======  =========  ==================
Edge   Group            Ports in order                                     Pins  Layers  Step (um)  Span (um)
=====  ===============  =================================================  ====  ======  =========  ==================
south  output stream    ``m_axis_tdata[0]`` to ``[63]``,                   67    M5, M7  0.953      x 19.36 to 82.25
                        ``m_axis_tvalid``, ``m_axis_tready``,
                        ``m_axis_tlast``, west to east
south  input stream     ``s_axis_tdata[0]`` to ``[127]``,                  134   M5, M7  0.476      x 116.43 to 179.80
                        ``s_axis_tvalid``, ``s_axis_tready``,
                        ``s_axis_tlast``, ``s_axis_tuser[0]`` to ``[2]``,
                        west to east
west   clock and reset  ``clk`` above ``rst_n``, at mid-height             2     M6, M4  0.192      y 114.25 to 114.44
west   register port    ``reg_clk``, ``reg_rst_n``, ``reg_req``,           81    M6, M4  0.192      y 114.63 to 129.99
                        ``reg_we``, ``reg_addr[0]`` to ``[11]``,
                        ``reg_wdata[0]`` to ``[31]``, ``reg_ack``,
                        ``reg_rdata[0]`` to ``[31]``, upward
west   scan and test    ``scan_en``, ``test_mode``,                        18    M6, M4  0.192      y 114.06 to 110.79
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

Coordinates are pin centres from the die's south-west corner. They follow
from the pin script on the outline of R8, and each pin is then moved to the
nearest routing track of its layer, by at most 32 nm. The LEF abstract
holds the placed positions.

Clock interface
===============

``clk`` (1.1 GHz) and ``reg_clk`` (200 MHz) are asynchronous to each
other. Each clock pin drives a BUFx4 beside it, which is the root of the
block's tree (the block plan, section Clock tree, scan and power grid).

Every port is timed against the clock edge at the block's registers, not
at its clock pin (the interface specification, section Interface timing).
The SDC places each port delay on the clock pin of one reference register,
the one whose latency, taken midway between the early and the late
arrival, lies nearest the mean of all registers of that clock. The chip's
tree must therefore deliver the edge at its own stream registers one
reference latency after the edge at the block's ``clk`` pin. The clock
tree stage delays every register on a port path that is more than 15 ps
early at SS, and the sign-off check of the port registers against the mean
passed in R8.

The following table gives the insertion of ``clk`` at the 22,891 registers
on it.

================  ================  ================  ================  ================  ================
Corner            Min (ps)          Mean (ps)         Max (ps)          Skew (ps)         Port reference
================  ================  ================  ================  ================  ================
SS                363.8             427.2             480.4             116.6             not yet measured
TT                not yet measured  not yet measured  not yet measured  not yet measured  not yet measured
FF                not yet measured  not yet measured  not yet measured  not yet measured  not yet measured
================  ================  ================  ================  ================  ================

The SS figures are the late arrival with the sign-off derates, aging
included, on the extracted database of R8, and R10 repeats them. The
reference register is chosen when the SDC is read, and its latency was not
recorded at any corner. The insertion of ``reg_clk``, which reaches 38
registers, is not yet measured at any corner. The tree is an open item of
R8 (117 ps of skew and 427 ps of mean insertion against the plan's 30 ps
and about 300 ps), so these figures will move with the next routed run.

The Liberty models include the block's insertion in their arcs, so the
chip's timing with them needs none of these figures. The figures serve to
balance the chip's tree.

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
modes, at 0 in func and at 1 in shift, so neither is timed as a signal. The
SDC drives every input from a BUFx2 and loads every output with 5 fF. A
weaker driver or a larger load on the chip side slows the port nets beyond
what sign-off saw.

``make views`` writes a Liberty model of each corner from the routed
database, each in a session of its own, in mode func. The models come from
the func SDC without its driving cell and with no source latency, so that
the chip's own drivers and tree apply, and the SS model carries the aging
derate. From R8's database the clock-to-output delay of ``m_axis_tvalid``
is 751, 563 and 460 ps at SS, TT and FF. No other arc was recorded, and the
models give them.

Power
=====

The following table gives the power of one copy.

=====================  ================  ================  ================  ===
Figure                 SS                TT                FF                Run
=====================  ================  ================  ================  ===
Power, workload        not yet measured  132.3 mW          not yet measured  R8
Leakage                not yet measured  not yet measured  not yet measured
=====================  ================  ================  ================  ===

The TT figure is the sign-off command's power of the final netlist with
extracted parasitics, in mode func with ``clk`` at 909 ps, over the bench's
workload run. That run drives the engine at its full tile rate, whereas a
camera loads it to 48.9% (the block plan, section Load). The power of the
engine while it waits between tiles is not yet measured. The command adds
the specification's SRAM power to each macro, 3 mW for each of the twelve
256x128 macros and 2 mW for the 256x64 macro, 38 mW in all, and that part
is an estimate. The split between macros and standard cells was not
recorded in R8. On the earlier database of run R4 the macros took 78.9 mW
of 132.7 mW, also an estimate. The TT leakage is part of the command's
power report but was not recorded for R8.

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

On M9 a VDD and a VSS strap, 1.6 um wide and 2.0 um apart, repeat every
10.8 um across the core, starting 1.0 um inside its west edge (3.16 um from
the die edge). The chip feeds them through V9 from straps on the pad layer,
or with M9 wires in line with them.

The static IR drop of R8 is 0.76% (5.3 mV) on VDD and 0.70% on VSS at TT,
against the limit of 2%. It is an estimate, resting on the following
assumptions:

* every M9 pin is an ideal source, because the sign-off configuration
  names no source points, so each net is fed over all of its block pins,
* the current is that of the workload power above, at TT,
* each 256x128 macro draws 3 mW and the 256x64 macro 2 mW, as the
  specification states,
* the layer resistances are those that the sign-off command takes from
  the kit.

The drop of the chip's own grid up to the M9 pins adds to the block's, so
the chip's share and the block's must together stay within the chip's
limit.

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
acknowledge until the reset ends and then completes.

``test_mode`` at 1 takes each reset straight from its pin, past the
synchronizers, and holds ``s_axis_tready``, ``m_axis_tvalid`` and
``reg_ack`` low, so that neither stream nor the register port transfers.
While both resets stay high the registers keep their values. A scan test
is run in the following order, which the bench's ``test_mode`` run
follows (run F4).

1. Raise ``test_mode`` with both clocks running.
2. Raise ``scan_en`` and shift (section Scan chains).
3. Lower ``rst_n`` and ``reg_rst_n`` with ``test_mode`` still high,
   because the shift leaves pattern data in every register.
4. Lower ``scan_en`` and ``test_mode`` with both resets still low, and hold
   the resets low for at least 3 periods of each clock after that. The
   synchronizers hold pattern data until two edges have passed. The bench
   holds 16 cycles on each side of this step.
5. Release the resets. The block then starts as in steps 3 and 4 of the
   normal start.

Scan chains
===========

The block has full scan, with the clock gates opened by ``scan_en``. Its
flops are stitched into eight chains by placement, and chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The following table gives the chains of
R8.

=========  ========  =========================================
Chains     Clock     Flops
=========  ========  =========================================
0 to 6     clk       3,270 or 3,271 each, 22,891 together
7          reg_clk   38
=========  ========  =========================================

A shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns (100 MHz), which is mode shift of the SDC. The kit's scan flops have
QN only, so every flop inverts and a chain of odd length returns its
pattern inverted. The longest chain loads in 3,271 shifts, or 32.7 us. The
flow writes the order of every chain to its report ``scan_chains.txt``,
which the pattern generator needs because the order follows placement. In
R8 the scan shift simulation moved a pattern through all eight chains of
the final netlist. A capture cycle, with ``scan_en`` at 0 and
``test_mode`` at 1, is not one of the timed modes. The two copies bring
16 chains to the chip.

Two copies on the chip
======================

Each copy is a rectangle of 296.0 x 228.7 um (die area 67,698.6 um^2 in
R8), with a core of 291.7 x 224.4 um inset by 2.16 um. The block uses M1
to M7 for signals and M8 and M9 for its supply, which also has straps on
M5 and M6. The LEF abstract
blocks every layer that the block uses over its whole area, so the chip
routes nothing over the block on M1 to M9. Above M9 the kit has only the
pad layer, which the chip may use over the block for its supply straps.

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
the vision fabric its pin order. The M9 straps stay vertical in every
orientation. Where the chip continues the straps on M9, each copy's origin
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
  and the Liberty models' arcs that include one, is an estimate.
* SRAM power. The 38 mW that the specification states for the 13 macros
  is in the power and the IR drop above.
* IR drop. It is static, with ideal sources at every M9 pin.
* SRAM layout. The macros have an abstract and no layout, so the GDS holds
  them as empty cells, and the chip's DRC and LVS can't see inside them.

The block is not signed off. R8 ended ``SIGNOFF OPEN`` with routing, DRC,
LVS, clock transition and data transition open. The detailed router left
1,527 violations, LVS finds 83 shorts with VDD and VSS among them, DRC
finds 14 markers in 4 rules, 202 data pins exceed 75 ps at SS and 24 clock
pins exceed 45 ps at TT. The worst data transitions are on the
``test_mode`` net, which runs from its pin across the die without a buffer
(230 ps at the pin with the SDC's BUFx2 driver). Clock trunk wire on M2 to
M4 also fails the clock-layer check. A chip built from R8's GDS takes these
faults with it.

The following figures are not yet measured and will come from the next
routed run: the insertion of ``clk`` at TT and FF, the reference latency of
the port delays at every corner, the insertion of ``reg_clk``, the power at
SS and FF, the leakage at every corner and the power of the waiting
engine.
