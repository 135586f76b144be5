=====================================================
R17: clock balance held through the tree and the ECO
=====================================================

.. sectnum::

Run
===

Run R17 is ``make signoff`` in a clean clone of 5b68049, at
``FLOW_CORES=12``, on the RTL of b0994d4. The build folder held R16's
stages, and the clone's input hashes matched them up to placement, so
make redid none of those. The tree stage came from ``make cts`` on the
same inputs in a trial folder (trial R17t below), whose results and
stamp were copied in, so make began at the global route and ran
every later stage, the ECO's reroute and the sign-off run without a
stop.

Timing from the flow's own sessions is at SS for setup and FF for hold,
and SRAM timing rests on the macros' typical-only views and is an
estimate.

Cause
=====

R16's routed block had 137.9 ps of register skew at SS, against R13's
71.5 ps, with port registers up to 35.3 ps after the mean and five data
pins over 75 ps. The register arrivals of ``clk`` were read by gate
group on R16's tree-stage databases with placement parasitics and on
its final database with the flow's SPEF, by a script of the trials that
is not committed. The following table gives the spread.

=====================  ===============  ===============  ========
Database               min to max (ps)  p1 to p99 (ps)   mean
=====================  ===============  ===============  ========
4_1_cts (after raise)  416.6 to 491.2   422.9 to 476.4   437.9
4_3_cts_clock          418.2 to 498.0   422.9 to 476.4   437.7
6_final, flow SPEF     371.3 to 499.2   376.4 to 444.4   402.7
=====================  ===============  ===============  ========

Three causes were found.

The late end is one gated group. The compute gate of the refinement
unit clocked about 400 registers near its own place and 130 some 80 um
north of them, whose leaves hung on two repeaters that the tree stage's
long-wire repair had put on the wide-net half that reaches them. They
came out 79 ps after the rest of the group with placement parasitics
and 108 ps routed (391.1 to 499.2 ps), the latest registers of the
block. R13's databases were not kept, so whether R13's placement had
the same split was not read.

The early end once routed was the refinement lanes (371.3 ps), the
window register and three gate copies made by the clock passes, 10 to
23 ps before the mean. The clock passes of the tree stage size up and
cut drivers after the balance, and no step balanced again.

The late port registers are leaves of the ungated tree. In R16 two of
the ECO's clock repeaters sat on that tree's root nets
(``clknet_copy_49`` and ``clknet_0_clk_root_regs``) and put about
35 ps on every register below, where most leaves already carried four
raise buffers of 21.5 ps each::

    u_out_pack/word[1][63]   CLK 476.7 ps  leaf 449.5  raise 428.1, 406.6, 385.0, 360.3
                             copy_18 327.2  copy_25 294.3  copy_37 261.1  clkbuf_repeat95330 226.1

The five data pins over 75 ps sat on BUFx2 hold and repair buffers
driving 42 to 44 um in the warp unit (``hold86549`` to ``wire95304``,
``wire95302`` to ``hold92683``). They read 80 to 91 ps on the ECO's
extracted wires already. The ECO's slew repair estimates every net
again from its global route, on which none of the 50 extracted
violations showed, so it repaired no net, and the reroute gave them
back.

Fixes
=====

The following table gives the changes.

==========================================  ========  ===============================================
Change                                      Commit    Aimed at
==========================================  ========  ===============================================
port registers held to 30 ps of the mean    3d25bcd   the layout figures passed R16's 35.3 ps
in the layout figures, at every corner
gate copy for a far register cluster        3e0cfa3   the compute gate's far leaves
early groups raised again, and the port     3e0cfa3   groups moved by the clock passes, the
clock step rerun, after the last clock                port clock buffer sized up to BUFx24
pass of the tree stage
data drivers sized up on the extracted      5b68049   R16's five data pins
wires in the ECO
raise buffers taken out below each ECO      5b68049   the late ungated tree and port registers
clock repeater, as many as its delay
==========================================  ========  ===============================================

The layout figures check was seen to fail on R16's routed block::

    figures: FAIL 510 port registers more than 30.0 ps from the mean, first slow clk +31.8 ps u_axis_in/edge_word[15]$_DFF_P_/CLK

Trials
======

Trial R17t ran ``make cts`` on R16's placement with the tree-stage
scripts of 3e0cfa3 at 8 threads. It copied 9 gates (the compute gate
for 132 of its 528 registers, 97.7 um from the rest), and its clock
step raised 126 more groups and moved the first flop of scan chain 6
from 31.4 to 14.2 ps before the mean. Read as above with placement
parasitics, the registers spread from 418.8 to 469.0 ps (50.2 ps, p1
to p99 37.7 ps), against R16's 79.8 ps on the same reading. An
earlier trial without the port clock step gave 405.1 to 469.0 ps, its
earliest register being that flop.

The ECO of 5b68049 ran on R16's routed database up to the nets for the
reroute (the reroute itself did not run). The sizing took 10 drivers
up one size and left 2 pins over 75 ps on logic drivers, and the clock
pass took out 129 raise buffers below its repeaters. Its hold repair
then found 87 endpoints where R16's found 219, and it changed 151 cells
where R16's changed 342.

Tree stage to ECO
=================

The tree stage of trial R17t (above) is R17's. Its three steps added
8,697, 4 and 810 hold buffers (R16: 7,666, 11 and 572), and every step
ended with setup and hold met on placement parasitics. The global route
had no overflow on 1,231,333 um of wire (R16: 1,223,440 um), and its
repairs added 352 slew buffers and 1,375 hold buffers and ended with
setup and hold met, in 36 min.

The detailed route ran to its own end in 1 h 31 min, at a peak of
43.0 GB in units of 1,024 MB (the router's own line reads 44,021 MB).
The machine's 24 GB swap file was on, and ``free`` read about 1 GB of
it in use once, during the second pass::

    [INFO DRT-0199]   Number of violations = 34857.
    [INFO DRT-0199]   Number of violations = 3742.
    [INFO DRT-0199]   Number of violations = 2191.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 982297 um.

The ECO read 59 pins over 75 ps at SS on the extracted wires. Its slew
repair added buffers on some of those nets this time, and the sizing
then read 37 pins over the limit on the extracted wires, sized 15
drivers in three rounds and left 13 pins. One is the clock pin below,
and the others lie on flip-flop outputs and on nets that the slew repair
had just cut, whose extracted wire is still the old one. The clock pass found one root net of the delay chain and the
three row clocks of ``u_refine/g_fetch_cur`` over 44 ps, and none of its
repeaters lay above raise buffers, so it took none out::

    ECO extracted: setup WNS 5.5 ps (SS), TNS 0.0 ps, hold WNS 20.3 ps (SS) 2.1 ps (FF), 0 setup and 0 hold endpoints, 59 slew and 0 capacitance violations
    ECO data slew round 1: 37 pins over the limit, 13 drivers sized up
    ECO clock round 1: 5 nets over 44.0 ps, worst 110.0 ps, 4 drivers resized, 1 repeaters
    ECO clock round 3: 0 nets over 44.0 ps, worst 43.2 ps, 0 drivers resized, 0 repeaters
    ECO repaired: setup WNS 5.5 ps (SS), TNS 0.0 ps, hold WNS 20.3 ps (SS) 2.1 ps (FF), 0 setup and 0 hold endpoints, 12 slew and 0 capacitance violations
    ECO cells added or resized: 68, held in place: 153216
    ECO nets to route: 106

The worst clock pin of the extracted wires, 114.9 ps at
``u_census/u_signature_gate/clkbuf_raise_1685464/A``, read 110.0 ps on
the extracted wire after its driver was sized up, and within 44 ps on
the placement estimate that the clock pass uses, so the pass added no
repeater there. Its net is rerouted because its driver changed.

The reroute of 106 nets ended with no violation after four passes
(693, 20, 17, 0) on 982,536 um of wire, at a peak of 43.7 GB. It stopped on no pin without an
access point, so the recipe's retry after DRT-1231 did not run. The
ECO session's own timing on the extracted wires left 10 hold endpoints
at FF, 2.8 ps short, and 17 pins over 75 ps::

    ECO routed: setup WNS 5.5 ps (SS), TNS 0.0 ps, hold WNS 20.3 ps (SS) -2.8 ps (FF), 0 setup and 10 hold endpoints, 17 slew and 0 capacitance violations
    u_refine/u_warp/wire98129/A            75.00  125.32  -50.32 (VIOLATED)
    u_refine/u_warp/_17223_/A              75.00  107.10  -32.10 (VIOLATED)
    u_refine/u_warp/hold92835/A            75.00  102.47  -27.47 (VIOLATED)
    u_refine/u_warp/wire98130/Y            75.00   96.52  -21.52 (VIOLATED)

The ECO's slew repair put ``wire98130`` beside its driver
(``hold86719``, x = 120.1 um) and ``wire98129`` beside its load
(``hold92925``, x = 80.2 um), both BUFx2, which left the 42 um between
them on one BUFx2 net. The repair had estimated the new nets with no
route, and they were not read again until the reroute. In ``u_grad``
the same happened to ``wire98123`` and ``wire98122``. The sizing step
added by 5b68049 runs before these buffers exist, so it could not reach
them.

Sign-off
========

The make run ended at 04:06 UTC, 4 h 25 min after it began, with make
exiting 2 because the sign-off run failed. The sign-off command ran at
12 threads beside the project's own checks::

    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    fail slew/func/SS: 17 pins over; worst u_refine/u_warp/wire98129/A 0.1253 ns (at most 0.075), u_refine/u_warp/_17223_/A 0.1071 ns (at most 0.075)
    fail slew/func/TT: 3 pins over; worst u_refine/u_warp/wire98129/A 0.1013 ns (at most 0.075), u_refine/u_warp/_17223_/A 0.08853 ns (at most 0.075)
    fail slew/func/FF: 2 pins over; worst u_refine/u_warp/wire98129/A 0.09057 ns (at most 0.075), u_refine/u_warp/_17223_/A 0.08044 ns (at most 0.075)

    PASS  scan_shift (681 s)
    PASS  xprop (1 s)
    FAIL  clock_layers (6 s, see build/signoff/own/clock_layers.log)
    PASS  clock_slew (106 s)
    PASS  figures (568 s)

The views differ because the block changed, and data transition at TT
and FF had no pending rows. Commit c61b18c commits R17's views and
recorded figures and gives those misses their rows. The following
table compares the figures of the sign-off command and the project's
own checks with R13's and R16's.

================================  ==================  ==================  ==================
Figure                            R13                 R16                 R17
================================  ==================  ==================  ==================
setup, func SS                    +10.7 ps            +1.3 ps             +5.5 ps
hold, SS, TT, FF                  +21.9, +16.6, +8.1  +23.3, +16.7, +4.8  +20.3, +15.9, +5.8
data pins over 75 ps, SS          2 (81.1 ps)         5 (98.5 ps)         17 (125.3 ps)
data pins over 75 ps, TT, FF      0, 0                0, 0                3, 2
data pins over 75 ps, mode shift  0                   5                   17, 3 and 2
clock pins over 45 ps, SS         not measured        3 (49.6 ps)         0 (44.4 ps)
register skew, SS                 71.5 ps             137.9 ps            72.8 ps
register skew, TT, FF             53.4, 45.7 ps       111.5, 101.0 ps     58.5, 52.7 ps
mean insertion, SS                431.7 ps            438.9 ps            439.2 ps
port registers against the mean   -8.0 / +15.3 ps     -22.8 / +35.3 ps    -11.6 / +19.6 ps
Liberty clk paths, SS             343.2 to 450.3 ps   307.1 to 483.4 ps   326.3 to 449.6 ps
standard cells                    149,989             150,569             153,284
hold buffers                      9,159               8,166               10,072
SLVT share                        9.09%               10.89%              10.62%
power at TT                       137.6 mW            141.9 mW            141.2 mW
IR drop, VDD and VSS              1.17%, 1.48%        0.90%, 0.94%        0.94%, 1.45%
trunk pieces below M5             2,697               3,243               2,864
================================  ==================  ==================  ==================

Skew and insertion are the layout figures script's, at the late rising
edge with the SDC's derates, and the port registers its offsets at SS.
The sign-off command's own skew is 69.6 ps and its worst port register
19.6 ps from the mean. Power and IR drop are estimates, since the SRAM
power is the specification's figure. R17 meets R13's port registers
and R16's clock transition, and its skew lies 1.3 ps over R13's at SS
and 5 to 7 ps over at TT and FF. Data transition is worse than in
either run.

The same command on c61b18c, with R17's views, pending rows and
recorded figures, in the same clone and build folder, read the same
database and ran in 39 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

Its figures equal the first run's, and the project's own checks gave
the same verdicts (clock layers fail, the rest pass).

CI run C31 on 5b68049 passed every step (9 passed, 19.5 min), beside
R17's global route, and C32 on 2afad96, which adds this record and the
documents, passed in 22.7 min.

Not done
========

The skew at SS misses R13's 71.5 ps by 1.3 ps. In R17t the ungated
tree held both the earliest and the latest registers (418.8 and
469.0 ps with placement parasitics), and its spread was not traced.
Data transition misses at every corner, on buffers of the ECO's own
slew repair. Running that repair inside an incremental global route, so
that its new nets are estimated from routes, or sizing those nets'
drivers after it, has not been tried. The ECO recipe's retry after
DRT-1231 has still not run, because no reroute since R15 has stopped
there. The clock-layer check fails as before. The stages up to the
tree came from R16's build folder and trial R17t, not from this make
run, as section Run says. The lock check is not applicable in a clone
that has no locked limits beside it.

