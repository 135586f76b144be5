=====================================================================
R15: front busy across the hand-offs, clock nets cut at their drivers
=====================================================================

.. sectnum::

Run
===

Run R15 rebuilds the block from synthesis in the build folder of the
main checkout at ``FLOW_CORES=12``, on the RTL of b0994d4 and the flow
of 286e3d3. Synthesis, floorplan and placement ran on b0994d4, and the
tree stage's first two steps on d618075, whose scripts for them equal
those of 286e3d3. The stage's last step, the clock pass of
``flow/cts_clock.tcl``, ran by hand on the database of the second hold
pass, and the stage stamp was renewed, so that make went on from the
global route. Timing from
the flow's own sessions is at SS for setup and FF for hold, and SRAM
timing rests on the macros' typical-only views and is an estimate.

The following table lists the changes against R14.

==========================================  ========  ==================================================
Change                                      Commit    Reason
==========================================  ========  ==================================================
front busy from the header transfer until   b0994d4   STATUS read all busy bits low for one cycle
the vectors are copied into the back bank             between a tile's search and its pass 1, and for
                                                      two cycles after the header transfer
clock net still over the target at its      d618075   R14's worst routed clock net, a BUFx24 delay
largest driver cut in two, with a copy of             buffer driving three loads up to 69 um away,
the driver beside it                                  read 92.6 ps at SS
last clock pass in a tree-stage step of     286e3d3   R15's tree database read 84.5 ps at SS on a net
its own, with a hold pass after it                    that the tree stage's last pass had left within
                                                      36 ps
ECO: a clock net still over the target at   dbf600a   a cut at the driver shortens no wire, and the
its largest driver gets a repeater halfway            tree's root nets kept 63 ps at SS with six
to its far loads                                      BUFx24 copies on each
==========================================  ========  ==================================================

Function
========

CI run C27 on 821db1c, which holds the RTL of b0994d4 and the bench
with the new busy sweep, passed every step. Its bench, coverage and
mutant checks give the following figures against F6.

======================  ==========  ==========
Figure                  F6          C27
======================  ==========  ==========
lines covered           99.6%       99.6%
branches covered        99.6%       99.6%
mutants killed          28 of 30    28 of 30
control mutants killed  17 of 20    17 of 20
cycles a tile           1,766.5     1,766.5
======================  ==========  ==========

The busy sweep plays case ``edge`` from an idle engine, tile after
tile, and places STATUS reads between any two reads whose busy bits
differ until every change is pinned to adjacent cycles. On the RTL of
77c708b it failed on three reads with the tile in the engine and
``m_axis_tvalid`` low, in cycles 1, 2 and 2,383 after the header
transfer::

    ERROR at 24706.955 ns, cycle 27150: tile 5: STATUS read in cycle 25226, 2383 cycles after the header transfer, returns 00000000 (busy bits 000) with the tile in the engine and m_axis_tvalid low

On b0994d4 the bits read 001 from cycle 1, 010 from cycle 2,384, 100
from cycle 3,713 and 000 with ``m_axis_tvalid`` high from cycle 4,224,
and the last beat left in cycle 4,226. The sweep runs inside the
registers run.

Synthesis and placement
=======================

Synthesis S5 gave 119,905 cells (S4: 120,410). Detailed placement
ended with setup met on ideal clocks (0.0 ps).

Clock tree
==========

The tree stage's first clock pass cut 25 nets at their largest drivers
and the second 8, and the second ended with three single-load nets over
36 ps, which a copy cannot relieve::

    Clock slew round 1: 96 nets over 36.0 ps, worst 83.3 ps, 96 drivers resized, 0 copied
    Clock slew round 12: 2 nets over 36.0 ps, worst 40.0 ps, 1 drivers resized, 1 copied
    Clock slew round 1: 23 nets over 36.0 ps, worst 75.1 ps, 12 drivers resized, 8 copied
    Clock slew round 3: 3 nets over 36.0 ps, worst 40.7 ps, 0 drivers resized, 0 copied
    Clock net u_cost_array/current_clk\[1\] over the target at its largest driver: 36.9 ps, driven by ICGx5_ASAP7_75t_SL
    Clock net u_cost_array/current_clk\[2\] over the target at its largest driver: 40.7 ps, driven by ICGx5_ASAP7_75t_SL
    Clock net clknet_copy_22 over the target at its largest driver: 39.4 ps, driven by BUFx24_ASAP7_75t_SL

The stage inserted 7,666 hold buffers and 11 more in its second hold
pass (R14: 10,139 and 7), and ended with setup and hold met on
placement parasitics. Setup read -61.0 ps before the repair (R14:
-88.2 ps).

``flow/clock_slew.py`` on the stage's database (placement parasitics,
SS) read 9 pins over 45 ps, all on one net::

    clock pins               31946
    pins over 45.0 ps             9
    worst transition          84.5 ps  clkbuf_copy_23/A
      84.5  clkbuf_3_1_0_clk_root_regs/A (clknet_1_0_0_clk_root_regs)

That net is driven by a BUFx12 and loads nine BUFx24 inputs 51 um away.
A driver over 36 ps would have been resized in the second pass, so the
net changed after it, by a step that was not found. A session on the
database that upsized the driver and ran the setup and hold repairs
left it at BUFx24. Tried on the tree database in a session of its own,
the clock pass went from 17 nets over 36 ps (worst 84.2 ps) to the same
three single-load nets, worst 40.9 ps, in 10 rounds.

Commit 293dfed put that pass at the start of the global-route session.
The route itself ended with no overflow on 1,220,628 um, but the
stage's repair after it stopped at once::

    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

The placement estimate that the pass made in that session is the likely
cause, since the stage had never estimated parasitics before routing.
Commit 1b13ebd moves the pass into a step of the tree stage with a
session of its own (``flow/cts_clock.tcl``), after the second hold
pass, and repairs hold once more after its resizes.

Last clock step
===============

The step ran three times by hand on the database of the second hold
pass, each time followed by ``flow/clock_slew.py`` on the database it
wrote. Each run began with the same 17 nets over 36 ps (worst 84.2 ps),
and its pass went to the same three single-load nets (worst 40.9 ps) in
10 rounds with the same figures in every round. The step then inserted
572 hold buffers and ended with hold met and -11.1 ps of setup on
placement parasitics, which the global-route stage's repair takes up.
The fresh session read otherwise.

=========  ====================================  ==============================
Commit     Pass                                  Fresh session, pins over 45 ps
=========  ====================================  ==============================
1b13ebd    one estimate a round                  13, worst 64.1 ps
f908e98    two estimates a round                 13, worst 64.1 ps
286e3d3    pass repeated until a run finds none  13, worst 64.1 ps
=========  ====================================  ==============================

The 13 pins are the inputs of the BUFx24 copies that the pass hung on
the two root nets, all 58 um from their drivers. In a session of the
trials, the pass left the root nets at 18.7 and 19.7 ps, and one more
placement estimate after it returned gave 62.8 and 63.2 ps, as in a
fresh session. In the step of 286e3d3 the second pass's first round
again read 40.9 ps, so its repeat did not see the root nets either, and
the cause of the difference has not been found. A BUFx24 at each end
of a 58 um root net does not hold 45 ps at SS with six BUFx24 inputs,
so the cuts at the root add load without shortening the wire.

Global route
============

The global route on 286e3d3's tree ended with no overflow on
1,223,440 um of wire (R14: 1,233,873 um), and its repairs left setup
and hold met on global-route parasitics (0.0 ps, hold repaired with
10 ps of margin)::

    Timing after global_route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

Its electrical report lists 5 pins over 75 ps at SS, four of them clock
buffer inputs (R14: three)::

    clkbuf_0_u_refine/g_fetch_cur[0].row_clk/A   75.00   89.25  -14.25 (VIOLATED)
    wire85418/A                            75.00   80.04   -5.04 (VIOLATED)
    clkbuf_raise_21185663/A                75.00   79.14   -4.14 (VIOLATED)

ECO clock pass
==============

A trial session on the tree database read the root net
``clknet_0_clk_root_regs`` at 63.4 to 64.1 ps on its six loads, all
58 um from the driver. ``insert_buffer`` with a BUFx24 halfway to them
brought them to 35.7 to 36.3 ps in the same session, and
``flow/clock_slew.py`` on the database that it wrote read the same
36.3 ps. A buffer that the resizer's own command inserts therefore
reads alike in both sessions, while the cut of the tree stage, which
connects its copy in the database alone, does not. That the estimator
misses the nets of such a cut is the likely cause of the difference,
and it was not traced further.

Commit dbf600a gives the ECO a clock pass of its own
(``flow/eco_clock.tcl``). It sizes drivers as before and puts a repeater
halfway between a driver at its largest size and the centre of the
loads over the target. With the detailed-routing source of parasitics
the insertion crashed in the global router (``addDirtyNet``), and after
an incremental global route had been started it crashed in the
detailed placer (``legalCellPos``), so the pass estimates the nets it
changes from placement and keeps the extracted parasitics for the rest.
The ECO step of that commit ran on R14's detailed-routed database and
its extracted parasitics, in a build folder of its own, at 2 threads::

    ECO slew: setup WNS -27.5 ps (SS), TNS -99.0 ps, hold WNS 20.3 ps (SS) 0.6 ps (FF), 5 setup and 0 hold endpoints, 1 slew and 0 capacitance violations
    ECO clock round 1: 6 nets over 44.0 ps, worst 92.6 ps, 1 drivers resized, 5 repeaters
    ECO clock round 2: 1 nets over 44.0 ps, worst 47.4 ps, 0 drivers resized, 1 repeaters
    ECO clock round 3: 0 nets over 44.0 ps, worst 43.6 ps, 0 drivers resized, 0 repeaters
    ECO setup: setup WNS 0.4 ps (SS), TNS 0.0 ps, hold WNS 10.8 ps (SS) -10.4 ps (FF), 0 setup and 12 hold endpoints, 0 slew and 0 capacitance violations
    ECO repaired: setup WNS 0.4 ps (SS), TNS 0.0 ps, hold WNS 24.2 ps (SS) 0.2 ps (FF), 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations

The six repeaters moved 12 hold endpoints at FF below zero, and the
hold repair took them back. The trial's figures rest on placement
estimates for the new nets, and its reroute was not run.

Detailed route
==============

The router ran to its own end at 12 threads and left no violation after
seven passes, in 3 h 00 min at a peak of 47.8 GB (R14: 2 h 45 min)::

    [INFO DRT-0199]   Number of violations = 35128.
    [INFO DRT-0199]   Number of violations = 3709.
    [INFO DRT-0199]   Number of violations = 2196.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 976707 um.

ECO
===

The ECO step of dbf600a ran on the routed block. Its extraction gave 50
data pins over 75 ps, which the slew repair took under the limit after
holding out one net on RSZ-0074, and 7 clock nets over 44 ps at SS
(R14: 6 nets, worst 92.6 ps)::

    ECO extracted: setup WNS 4.5 ps (SS), TNS 0.0 ps, hold WNS 12.2 ps (SS) 0.8 ps (FF), 0 setup and 0 hold endpoints, 50 slew and 0 capacitance violations
    ECO slew repair stopped on RSZ-0074, net net83261 held out
    ECO slew: setup WNS 4.5 ps (SS), TNS 0.0 ps, hold WNS 12.2 ps (SS) 0.8 ps (FF), 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO clock round 1: 7 nets over 44.0 ps, worst 56.7 ps, 5 drivers resized, 2 repeaters
    ECO clock round 2: 4 nets over 44.0 ps, worst 56.0 ps, 2 drivers resized, 2 repeaters
    ECO clock round 3: 2 nets over 44.0 ps, worst 54.3 ps, 2 drivers resized, 0 repeaters
    ECO clock round 4: 2 nets over 44.0 ps, worst 53.1 ps, 1 drivers resized, 1 repeaters
    ECO clock round 5: 1 nets over 44.0 ps, worst 52.7 ps, 0 drivers resized, 1 repeaters
    ECO clock round 6: 0 nets over 44.0 ps, worst 43.6 ps, 0 drivers resized, 0 repeaters
    ECO setup: setup WNS 0.0 ps (SS), TNS 0.0 ps, hold WNS 26.4 ps (SS) -13.1 ps (FF), 0 setup and 219 hold endpoints, 0 slew and 0 capacitance violations
    ECO repaired: setup WNS 0.0 ps (SS), TNS 0.0 ps, hold WNS 26.4 ps (SS) 0.0 ps (FF), 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO cells added or resized: 342, held in place: 150227

The clock pass resized 10 drivers and inserted 6 repeaters. After it
and the setup repair, 219 endpoints missed hold at FF by up to 13.1 ps,
most of them SRAM data inputs (``u_cur_census``, ``u_flow_a``,
``u_ref_pixels_0``), and the hold repair took them back to +0.018 ps.
Its summary line reports 2 hold buffers, but against the routed
database the ECO's database holds 285 new cells: 241 hold buffers
(113 in ``u_census``, 54 in ``u_cur_census``, 66 in the sweep lanes),
38 slew repair buffers and the 6 repeaters.

ECO route
=========

The reroute had 796 nets to route. Its first pass took 55 min and its
second 59 min, at 12 threads and a peak of 47.9 GB, and the third
stopped at once on a pin that the ECO had not touched::

    [INFO DRT-0199]   Number of violations = 1261.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_census/line\[1885\]$_DFF_P_/D does not have access point

The flow's retry cleared that pin's net (``flow/eco_access.tcl``) and
started the reroute again from the first pass. It was stopped after
two minutes, because a reroute takes over two hours and the machine
was needed for CI run C29. The reroute is the next step of R15, from
the cleared database ``5_2_eco_placed.odb``. Against the routed database,
13 cells that the ECO's hold repair added lie within 6 um of the
flip-flop, among them a BUFx2 (``u_cur_census/hold95430``) in the row
below it, overlapping it in x. Which of them took the access point was
not traced. Most of the ECO's 342 changed cells come from that hold
repair. A trial session of the ECO step that stopped after the clock
pass, in a build folder of its own, shows that the pass alone moved
them::

    ECO clock: setup WNS -15.2 ps (SS), TNS -409.3 ps, hold WNS 26.4 ps (SS) -13.1 ps (FF), 63 setup and 219 hold endpoints, 0 slew and 0 capacitance violations
    u_cur_census/u_macro/wd_in[101] (fakeram_256x128)  321.25  308.19  -13.06 (VIOLATED)
    u_flow_a/u_macro/wd_in[27] (fakeram_256x128)  366.48  354.43  -12.05 (VIOLATED)

Either the SRAMs' clock arrives later or their launching registers'
earlier than before, which was not read apart, so the pass changes the
tree's balance as well as its transitions. Holding each repaired net's
arrival, or repairing the clock in the tree stage where hold buffers
are cheap, would spare the reroute most of its new cells.

Not done
========

The ECO reroute, the final stage, the views and the sign-off of R15
had not completed when this record was written, so no routed clock
figure after the ECO exists. The ECO's clock figures after its pass
rest on placement estimates of the changed nets. The tree stage's cut
at the driver reads differently in its own session and in a fresh one,
most likely because the estimator misses nets that are edited in the
database alone, and that was not traced further.
