===========================================================
R11: closure rebuild, judged at global route
===========================================================

.. sectnum::

Run
===

Run R11 rebuilds the block from the synthesized netlist of S3 with the
fixes that the records of R5 to R10 justify, and judges them at global
route before detailed routing. All stages ran at 12 threads
(``FLOW_CORES=12``) in the build folder of this machine. Timing from
the flow's own sessions is at SS for setup and FF for hold, and SRAM
timing rests on the macros' typical-only views and is an estimate.

The following table lists the changes against R10 (69f9d84).

========================================  ========  ================================================
Change                                    Commit    Reason
========================================  ========  ================================================
``test_mode`` free in flow sessions,      c28d087   R8's worst data transition (359 ps) was on the
bound like ``scan_en``                              unbuffered ``test_mode`` net, which the flow's
                                                    case analysis hid from buffering and repair
tie outputs held constant in the flow     c28d087   with no case analysis left, five constant scan
                                                    flops of the cost lanes read as unconstrained
synthesized SDC copy renewed at the       c28d087   ORFS loads the copy that synthesis made, so an
floorplan                                           SDC change alone never reached the layout
spread clock leaves split                 e6e0b17   R8's clock transition misses sit behind leaves
                                                    that drive registers in two places
repair on global-route parasitics         e6e0b17   R8 had no repair after the tree stage, and its
                                                    ECO then rerouted the whole block
detailed router and ECO reroute to        e6e0b17   R8's router was stopped after its third pass
their own end                                       with 1,884 violations
========================================  ========  ================================================

Constraints
===========

The first floorplan with ``test_mode`` free stopped on its own
constraint check::

    Warning: There are 5 unconstrained endpoints.
      u_cost_array/g_lane[0].u_lane/chain[1][9]$_DFF_P_/D
    [ERROR FLW-0904] /work/main/constraints/ofe_func.sdc fails 1 constraint checks.

These five flops hold bit 9 of a row sum that never exceeds 256, and
synthesis ties their D input low. With no case analysis left in the flow
SDC, the tie cells' constants were no longer propagated. The flow
branch of the SDC now holds the tie outputs at 0.

The next placement still showed ``test_mode`` on six loads without a
buffer, and ``2_floorplan.sdc`` held ``set_case_analysis 0
[get_ports {test_mode}]``. ORFS's floorplan loads ``1_synth.sdc``,
which synthesis copies from the SDC, and synthesis is stamped on the
clock period alone, so the stale copy stood. The floorplan stage now
renews the copy first. With it the port drives one BUFx8 (``input185``)
like every other input, and detailed placement ended at +0.0 ps
against R5's -25.4 ps::

    Timing after detail_place: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -17.4 ps

Clock tree trials
=================

Five trees were built on the placed block with the tree builder alone
(no hook after it) and read with placement parasitics at SS. Skew is
over the 22,891 registers on ``clk``. The following table compares
them.

=====  ==================================================  ========  ========  ========  ============
Tree   Tree builder settings beyond R10's                  Mean      Skew      Pins      Worst clock
                                                           (ps)      (ps)      over 45   transition
=====  ==================================================  ========  ========  ========  ============
v0     none (R10)                                          442.5     76.8      76        74.5 ps
v1     cluster of 10 within 20 um, balanced levels,        462.9     108.7     79        98.3 ps
       no buffer distance
v2     cluster of 10 within 20 um                          444.5     100.8     78        98.4 ps
v3     balanced levels                                     442.5     76.8      76        74.5 ps
v4     BUFx16f first, clusters within 30 um                400.5     126.7     88        202.6 ps
=====  ==================================================  ========  ========  ========  ============

Tighter clusters made the tree deeper and its skew worse, balanced
levels changed nothing, and the strongest buffer cut 42 ps of insertion
but widened the skew and broke the transition limit. None was taken. Every clock pin over
45 ps on v0 is a register of the four ``g_fetch_cur`` gates. Their
leaves each drive six registers in two groups 54 um apart, because the
rows of a fetch buffer are placed beside the two halves of the pixel
ring that they read. The cure is in the leaf, not in the clustering.
``cts_post.tcl`` now splits a leaf whose registers span more than 25 um
at its widest gap and gives the far part a copy of the leaf buffer,
driven from the same net, so that no register changes its number of
stages. On v0 this split 39 leaves, left none over 25 um, and took the
worst clock transition from 74.5 to 56.7 ps (48 pins over 45 ps, all in
the same four gates, where the net above the leaves now carries the
long wire).

The trials also show where the insertion goes. On v0 the path to
``u_refine/data_cur`` starts with the clock port buffer (BUFx4) driving
26 fF to the root buffer at the centre of the block, with 122 ps of
transition at the root's input and 79 ps of delay. Shallow gated
subtrees then get up to five BUFx12 delay buffers (110 ps) ahead of
their gate, so that they meet the deepest subtrees at about 440 ps. A
lower insertion therefore needs a shallower deepest branch and a
stronger root, not other clustering.

Global route
============

The clock tree stage built the v0 tree, split 30 leaves with 31 copies,
and added 39 port clock buffers and 9,700 hold buffers (R5: 9,066). The
global-route stage then repaired on its own parasitics::

    [INFO RSZ-0034] Found 142 slew violations.
    [INFO RSZ-0038] Inserted 242 buffers in 127 nets.
    [INFO RSZ-0046] Found 976 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1571 hold buffers.
    Timing after global_route: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 0.0 ps

The hold WNS is read against the 10 ps margin, and the worst hold slack
at FF is +9.5 ps. The stage took 33 minutes, 23 of them in the timing
repair. The following table compares it with R5 and R10, whose global
route had no repair.

=========================  ==================  ==================
Figure                     R5, R10             R11
=========================  ==================  ==================
wire length                1,209,455 um        1,215,230 um
overflow                   0                   0
setup WNS, TNS             -26.7 ps, -2,053.5  -0.3 ps, -0.3 ps
hold WNS at FF             -29 ps              +9.5 ps
hold buffers               9,066               11,279
M2 and M3 usage            not recorded        41.4%, 43.0%
M5, M6, M7 usage           not recorded        16.1%, 6.6%, 0.3%
=========================  ==================  ==================

The bar at global route was missed on transition. A report of the
global-route database (``report_check_types`` with global-route
parasitics) still lists 95 pins over the limit at SS and 22 at FF, and
no capacitance violation. 50 of them are on clock nets, 39 at the
inputs of ``clkbuf_*_clk_root_regs`` trunk buffers (worst 208 ps) and
11 at register and SRAM clock pins. The rest are data pins, for example
the 22 loads of one BUFx2 in ``u_refine/u_warp`` (111 ps), which the
timing repair resized after the design-rule repair had run.

The worst clock net, ``clknet_3_7_0_clk_root_regs``, drives four
buffers 50 um east of its driver, and its global route runs 45 um south
first and climbs back in steps of one routing cell on M5 and M6, about
270 um of guide against 80 um in a straight line. Detours of this kind
on the double-spacing trunk nets are the likely source of the trunk
transition here and of trunk wire below M5 in R8, and their cause in the
router's capacity for the trunk rule is the next thing to find.

Detailed routing was started anyway, to measure the router run to its
own end at 12 threads and its memory, which decide how the next rebuild
is planned.

Detailed route
==============

The router ran to its own end for the first time on this block. After
7 passes it left no violation::

    [INFO DRT-0199]   Number of violations = 33372.    (pass 0, 20 min)
    [INFO DRT-0199]   Number of violations = 3378.     (pass 1, 26 min)
    [INFO DRT-0199]   Number of violations = 2019.     (pass 2, 11 min)
    [INFO DRT-0199]   Number of violations = 56.       (pass 3, 5 min)
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 970054 um.

The stage took 1 h 11 min (pin access 4 min, passes 1 h 6 min) at a
peak of 47.8 GB, against 1 h 50 min and 1,884 violations left by R10's
three passes. Passes 3 to 6 took 9 minutes together, so the end
iteration of 2 in R2 to R10 stopped the router just before it
converged. Its memory peak is the same at 12 threads as R2's at 8 and
is reached in pass 0, which points at the size of the block's routing
data rather than the thread count. No setting was tried to lower it.

ECO
===

Extraction of the routed block gave::

    ECO extracted: setup WNS 7.3 ps (SS), TNS 0.0 ps, hold WNS 21.0 ps (SS) -0.2 ps (FF), 0 setup and 2 hold endpoints, 89 slew and 0 capacitance violations

So the 10 ps of hold margin at global route came to -0.2 ps at FF on
extracted wires, and the design-rule repair at global route left 89
slew pins, against R8's 202. The ECO's first two runs stopped on
``[ERROR STA-2204] get_property NULL is not an object`` in the guard,
which took the nets from the points of ``find_timing_paths`` as in
R9b. The same query ran clean in a session with one corner, so the
guard now holds every net whose driver's worst slack is within 75 ps::

    ECO nets held out of the slew repair: 8015
    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0038] Inserted 19 buffers in 22 nets.
    ECO slew: setup WNS 7.3 ps (SS), TNS 0.0 ps, ... 51 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO repaired: setup WNS 7.3 ps (SS), TNS 0.0 ps, hold WNS 25.1 ps (SS) 0.9 ps (FF), 0 setup and 0 hold endpoints, 51 slew and 0 capacitance violations
    ECO cells added or resized: 20, held in place: 151438
    ECO nets to route: 36

The repair found its 22 violating nets outside the guard and mended
them, so the 51 pins left lie on held nets. The guard holds 3.5 times as
many nets as R9b's, so a narrower guard is the next step for slew.

The reroute's pass 0 stopped ten minutes in on two scan enable pins
that the ECO had not touched::

    [ERROR DRT-1231] Pin u_census/line\[1072\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_ctrl/gen_back_row\[2\].row\[228\]$_DFF_P_/SE does not have access point

The stage's retry then stopped on its own lookup (FLW-0941), because it
stripped the escapes from the names that the router prints and the
database keeps. With that fixed (e2a5eb1), the retry was run by hand
from the same point: it cleared the wires of the two nets and routed
again, to the router's own end in four passes and 45 minutes::

    ECO nets cleared for pins without access: 2
    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    ECO routed: setup WNS 7.2 ps (SS), TNS 0.0 ps, hold WNS 25.1 ps (SS) -0.2 ps (FF), 0 setup and 1 hold endpoints, 51 slew and 0 capacitance violations

The stage stamp was then written by hand from the stage's inputs, as
the stage itself writes it, and ``make final`` filled the block and
wrote the GDS in 9 minutes. The flow's own extraction leaves one hold
endpoint at -0.2 ps at FF.

Routed figures
==============

``tests/signoff.sh`` ran on the GDS of R11, with the sign-off command
beside its own checks. The scan shift simulation passed on all 8
chains, the four-state run passed, and ``flow/figures.py`` gave these
figures on the extracted block::

    utilization, cells                     45.2 %  cells / (core - macros)
    standard cells                       151458
    hold buffers                          11272
    slow     clk      register    22891    353.9    419.2    502.8    148.9       -65.3 / +83.7
    typical  clk      register    22891    262.5    307.1    379.1    116.6       -44.6 / +71.9
    fast     clk      register    22891    220.5    255.4    321.7    101.2       -34.9 / +66.3
    slow     clk             457       384.5     -9.3     -1.0    +14.5

The mean insertion at SS fell by 8 ps against R8, but the skew rose
from 116.6 to 148.9 ps, and the latest registers arrive 84 ps after the
mean. Whether the split leaves (whose copies lengthen the net above
them) or the detoured trunk routes cause this was not traced.

Sign-off
========

The sign-off command ran on the GDS in ``tests/signoff.sh`` (12
threads, ``--record``) and took 27 minutes::

    PASS  slack        36 of 36 items passed, 627 s
    OPEN  electrical   7 of 13 items passed, 622 s
    FAIL  clocks       13 of 16 items passed, 1319 s
    FAIL  lvs          7 of 8 items passed, 388 s
    FAIL  drc          3 of 4 items passed, 1201 s
    FAIL  routing      5 of 6 items passed, 1626 s
    SIGNOFF FAIL ofe (not signed off): 23 passed; failed: routing, drc, lvs, clocks; open: electrical

Routing, DRC and LVS failed only on their own pending rows, which had
nothing left under them (``nothing fails under the pending row
ofe:routing:*: remove the row``), so the router's clean result holds
through the sign-off decks. DRC ran on 138 of the die's 690 windows, as
in R8. The clock check failed on one new item::

    fail port_skew/func/SS/clk: 0.056649 ns (at most 0.04545), u_refine/tag1_cur_high$_DFF_P_/CLK at 0.3279, mean 0.3845; 1 of 419 port registers over

The following table compares R11's sign-off figures with R8's.

==========================  ==================  ==================
Figure                      R8                  R11
==========================  ==================  ==================
setup, SS, func             +4.0 ps             +7.2 ps
hold, SS / TT / FF          +23.0 / +9.8 /      +25.1 / +16.4 /
                            +1.2 ps             +8.9 ps
data transition, SS         202 pins            51 pins
clock transition, TT        24 pins, 86.1 ps    9 pins, 71.8 ps
port skew, SS               met                 56.6 ps, 1 register
router violations           1,527               0
LVS shorts                  83                  0
DRC rules failed            4                   0
power at TT                 132.3 mW            132.5 mW
IR drop, VDD / VSS          0.76% / 0.70%       0.80% / 0.69%
standard cells              148,871             151,458
==========================  ==================  ==================

``signoff/pending`` now holds R11's figures: the routing, DRC and LVS
rows are gone, and port skew is added. The command was not run again
after that change, so the verdict that the new list gives (open on
clocks and electrical) is read from this run's items, not from a run.

Clock layers
============

``flow/clock_report.py`` on the routed database before the ECO
(``5_2_drt.odb``) still fails, on 2,337 pieces against R8's 2,346::

    trunk, all                   0.0     109.9     323.9     461.4    9050.2    9032.4      48.3
    trunk, pin access            0.0      76.7      87.1     132.3       0.0       0.0       0.0
    Trunk wire outside M5 to M7 beyond pin access: 2337 pieces

The pieces were sorted by size and kind with the report's own functions.
The following table gives the result.

=======================  ======
Piece                    Count
=======================  ======
under 0.3 um             1,489
0.3 to 0.6 um            646
0.6 to 2 um              180
2 um and over            22
wire outside a cell      1,871
patch outside a cell     355
access over 0.5 um       111
=======================  ======

Nine in ten pieces are shorter than 0.6 um and lie just beyond the
0.1 um margin of a buffer, so they are the jogs of the via stacks from
the buffers' M1 pins up to M5, not detours. They sit on 464 of the 529
trunk nets, most of all on the last trunk level, whose nets drive ten
or more leaf buffers and dummy loads among the registers, where M2 and
M3 are filled to 41% and 43%. Only 22 pieces are 2 um or longer (the
longest 10.9 um on M4). The cause to remove is therefore the crowding
of M2 to M4 beside the tree's buffers, for example by placement
padding around them, not the routing of the trunk itself.
Runs L1 and L2 (``clock_layer_trials.rst``) later showed the same
pieces with every other net removed, so crowding is not the cause.

Continuous integration
======================

CI run C18 on e6e0b17 passed all 9 steps in 16.7 minutes (1,004 s),
beside R11's clock tree and global route stages. Its longest step,
synthesis to global placement, took 14.8 minutes, and the function
group beside it 4.7 minutes, of which the bench with coverage and
mutants took 4.5. Run C19 on e3701d2, which adds the ECO changes, the
fault entries, the figures script's typical corner and the bench's new
case, passed all 9 steps in 19.7 minutes beside R11's ECO stage, and
C20 on 7c6558c, with the views and the ECO retry fix as well, in 18.3
minutes beside R11's sign-off run.
