===========================================================
R12: clock tree rebalanced, rebuilt from placement
===========================================================

.. sectnum::

Run
===

Run R12 rebuilds the block from R11's placed database (commit c28d087's
placement, unchanged) with a new clock tree stage and the ECO of run T2
(``slew_trials.rst``). The clock tree and global-route stages ran at 8
threads, the detailed router at 12, in a build folder of its own. Timing
from the flow's own sessions is at SS for setup and FF for hold, and
SRAM timing rests on the macros' typical-only views and is an estimate.

The following table lists the changes against R11.

========================================  ========  ================================================
Change                                    Commit    Reason
========================================  ========  ================================================
each clock gate placed at the centre of   63acf6d   R11's warp gate stood 87 um from its 934
its registers before the tree                       registers, whose subtree began with a long
                                                    wire and four repeaters (541 ps at SS against
                                                    a mean of 459 ps)
BUFx16f at each clock port                63acf6d   R11's trial tree had 122 ps of transition on
                                                    the wire from the BUFx4 to the root
delay chains trimmed where every          63acf6d   the tree builder's chains of delay buffers
register below stays after the 10%                  left small gated groups up to 80 ps late
arrival
gates and ungated leaves raised to the    63acf6d   the largest gated groups arrived 60 to 80 ps
90% arrival                                         before the latest ones, and hold repair made
                                                    up the difference with 9,700 buffers
scan ports in the port clock step         63acf6d   R11's port skew miss is the first flop of
                                                    chain 6, behind ``scan_in[6]``
ECO slew repair without the guard, then   a8d77b4   R11's guard held 8,015 nets and left 51 slew
setup repair without buffer removal                 pins on them (run T2)
========================================  ========  ================================================

Clock tree
==========

The tree was read after each step on the placed block with placement
parasitics at SS, over the 22,891 registers on ``clk``. The first build
(the trial tree, with the gate move, the port buffer and the trim) took the median
arrival from 458.5 to 426.3 ps and the clock pins over 45 ps from 60 to
3, but left the spread as it was. The trim took out only 10 buffers,
because the late groups are late through their own subtrees, not through
chains. The refinement line buffer's gate, for example, drives one
BUFx12 that feeds 16 buffers over 116 um, and 2,176 registers arrived
at 484 ps against the median of 426 ps. Its tree stage added 11,746
hold buffers (R11: 9,700), and its global route was stopped.

The raise step then delays every gate and every leaf of the ungated tree
whose registers arrive more than 12 ps before the 90% arrival, one
BUFx12 a round. The following table compares the trees.

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 R11         trial       R12         R11 FF      R12 FF
=====================  ==========  ==========  ==========  ==========  ==========
earliest (ps)          385.6       399.4       455.3       238.6       278.4
1% (ps)                413.1       401.9       460.2       254.1       283.0
median (ps)            458.5       426.3       476.6       277.3       293.8
99% (ps)               503.4       489.7       494.7       303.9       310.9
latest (ps)            540.8       518.8       519.1       326.8       324.2
spread (ps)            155.2       119.4       63.8        88.2        45.8
clock pins over 45 ps  60          3           2
=====================  ==========  ==========  ==========  ==========  ==========

R11's column is its tree stage's database after hold repair, the
trial's and R12's the database after the tree stage's own repair. The FF columns
use the fast libraries with the same SDC. The raise step added 509
buffers in four rounds (271, 208, 29 and 1), the trim removed 46, and
the port clock step needed one buffer (R11: 39). The mean insertion
rose by 18 ps against R11 and by 42 ps against the trial tree, which is the price
of the narrower spread. The tree stage then repaired::

    Timing after clock_tree_before_repair: setup WNS -68.2 ps, TNS -1062.6 ps, hold WNS -104.1 ps
    [INFO RSZ-0032] Inserted 9594 hold buffers.
    Timing after clock_tree: setup WNS -0.2 ps, TNS -0.2 ps, hold WNS 0.0 ps

The hold buffers fell only from 9,700 to 9,594, although the spread at
FF halved. That suggests that most hold repair lies on short paths
within the groups (scan hops, for example) rather than between them,
which was not traced.

Global route
============

The global-route stage repaired on its own parasitics::

    [INFO RSZ-0034] Found 178 slew violations.
    [INFO RSZ-0038] Inserted 320 buffers in 175 nets.
    [INFO RSZ-0094] Found 164 endpoints with setup violations.
    [INFO RSZ-0046] Found 741 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 841 hold buffers.
    Timing after global_route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

The following table compares it with R11.

=========================  ==================  ==================
Figure                     R11                 R12
=========================  ==================  ==================
wire length                1,215,230 um        1,211,364 um
overflow                   0                   0
setup WNS, TNS             -0.3 ps, -0.3 ps    0.0 ps, 0.0 ps
hold WNS at FF             +9.5 ps             +9.4 ps
hold buffers, stage        1,571               841
M2 and M3 usage            41.4%, 43.0%        41.2%, 42.6%
M5, M6, M7 usage           16.1%, 6.6%, 0.3%   16.1%, 6.4%, 0.6%
pins over 75 ps, SS        95 (50 clock)       199 (36 clock)
pins over 75 ps, FF        22                  38
=========================  ==================  ==================

The bar on transition was missed again, and by more on data pins. The
worst data nets are placement buffers whose loads the later repairs
grew, such as ``u_refine/place69326`` (BUFx6f, 31 loads over 48 um,
about 100 ps at each) and ``place73052`` (BUFx5, 10 loads over 108 um,
up to 114 ps). The clock pins over the limit are two SRAM clock pins
(131 ps at ``u_ref_census_0``) and the inputs behind the refinement line
buffer's root net (91 to 106 ps). Detailed routing was started on this
database, because the ECO of run T2 repairs data transition on the
extracted wires, and because run T1 showed the global-route stage's own
second repair (on R11's database) to mend every data net at the cost of
33 ps of setup that a setup repair won back. That change is not in R12.

Detailed route
==============

The router ran to its own end at 12 threads, as in R11, and left no
violation after 7 passes::

    [INFO DRT-0199]   Number of violations = 33169.    (pass 0, 28 min)
    [INFO DRT-0199]   Number of violations = 3449.     (pass 1, 38 min)
    [INFO DRT-0199]   Number of violations = 2007.     (pass 2, 18 min)
    [INFO DRT-0199]   Number of violations = 45.       (pass 3, 7 min)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 967223 um.

The stage took 1 h 32 min at a peak of 47.0 GB, against R11's 1 h 11 min
and 47.8 GB. Trials of the transition and clock-layer work ran beside it
on six threads, and the machine held up to 19 GB in swap, which accounts
for the longer passes. The counts per pass are within 2% of R11's.

ECO
===

Extraction of the routed block gave::

    ECO extracted: setup WNS 12.0 ps (SS), TNS 0.0 ps, hold WNS 27.0 ps (SS) 1.6 ps (FF), 0 setup and 0 hold endpoints, 219 slew and 0 capacitance violations

Setup is 4.7 ps better than R11's at this point and FF hold 1.8 ps
better, but 219 pins are over the transition limit (R11: 89), as the
global route had shown. The first run of the new ECO stopped in its
slew repair, after 78 buffers in 63 nets, on a net whose global route no
longer reached all of its pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs/_312_/Y' and net 'alpha2\[13\]' at grid (62985, 121125): found route to 1 pins, expected 2

The ECO now holds such a net out of the repair and runs it again, up to
20 times. The second run held out that one net and went through::

    ECO slew repair stopped on RSZ-0074, net alpha2\[13\] held out
    [INFO RSZ-0034] Found 10 slew violations.
    ECO slew: setup WNS -16.6 ps (SS), TNS -307.2 ps, ... 11 slew and 0 capacitance violations
    ECO setup: setup WNS 0.2 ps (SS), TNS 0.0 ps, ... 20 slew and 0 capacitance violations
    [INFO RSZ-0033] No hold violations found.
    Output port buffers upsized: 31 steps
    ECO repaired: setup WNS 0.2 ps (SS), TNS 0.0 ps, hold WNS 27.0 ps (SS) 1.6 ps (FF), 0 setup and 0 hold endpoints, 9 slew and 0 capacitance violations
    ECO cells added or resized: 110, held in place: 151025

As in run T2, the setup repair won back what the slew repair cost, here
from -16.6 to +0.2 ps, and brought 9 pins back over the limit.

Clock drivers were also upsized in a trial on R11's routed database
with its extracted parasitics, every buffer on a clock net a step at a
time up to BUFx24 until its loads were within 40.5 ps. It took 123
steps and left the 89 pins over 75 ps exactly as they were (the SRAM
clock pins of ``u_ref_census_0`` and ``u_grad`` at 87.8 and 86.2 ps,
the trunk net ``clknet_3_7_0_clk_root_regs`` at 143.9 ps), so these
transitions are set by the wires, not by the drivers, and the step was
not taken into the flow.

The reroute cleared the wires of the 195 changed nets and ran to the
router's own end in six passes and 53 minutes, with no pin left without
an access point::

    [INFO DRT-0199]   Number of violations = 743.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO routed: setup WNS 6.6 ps (SS), TNS 0.0 ps, hold WNS 27.1 ps (SS) 1.5 ps (FF), 0 setup and 0 hold endpoints, 48 slew and 0 capacitance violations

So the reroute brought 39 slew pins back over the limit, most of them on
nets in ``u_refine/u_warp`` that read 75 to 84 ps on the rerouted wires.
``make final`` then filled the block and wrote the GDS.

Routed figures
==============

``tests/signoff.sh`` ran on R12's GDS (commit 570c874, whose committed
views are R12's own). The scan shift simulation passed on all 8 chains,
the four-state run passed, and ``flow/figures.py`` gave::

    standard cells                       151135
    hold buffers                          10435
    slow     clk      register    22891    410.5    431.2    473.5     63.0       -20.7 / +42.3
    typical  clk      register    22891    300.6    318.7    355.5     54.8       -18.1 / +36.8
    fast     clk      register    22891    249.4    267.1    301.3     52.0       -17.7 / +34.3
    slow     clk             467       395.5     -7.5     +3.4    +16.6

The following table compares them with R11's.

==============================  ==================  ==================
Figure                          R11                 R12
==============================  ==================  ==================
register insertion, SS          353.9 to 502.8 ps   410.5 to 473.5 ps
mean insertion, SS / TT / FF    419.2 / 307.1 /     431.2 / 318.7 /
                                255.4 ps            267.1 ps
skew, SS / TT / FF              148.9 / 116.6 /     63.0 / 54.8 /
                                101.2 ps            52.0 ps
port registers against the      -9.3 to +14.5 ps    -7.5 to +16.6 ps
mean, SS
hold buffers                    11,272              10,435
standard cells                  151,458             151,135
SLVT share                      8.64%               8.90%
utilization                     45.2%               45.3%
==============================  ==================  ==================

The skew fell to less than half at every corner, for 12 ps more mean
insertion at SS. The clock-layer check fails on 2,660 pieces (R11:
2,337), because the raise step added trunk levels: 982 trunk nets
against 529, with 1,143 um of trunk wire on M2 to M4 (421 um of it pin
access) against 15,657 um on M5 to M7.

After the sign-off run, the script of 8693b38 ran again on R12's routed
database and SPEF and added the leakage of each corner, read from that
corner's Liberty with the tool's default activity. Its other lines were
unchanged::

    corner          cells       SRAMs       total   macros
    slow            3.064       1.676       4.740       13
    typical         0.394       1.676       2.069       13
    fast            0.232       1.676       1.908       13

The values are in mW. The SRAM column is an estimate, because the
macros' typical-only Liberty serves every corner.

Sign-off
========

The sign-off command ran at 12 threads with ``--record`` and took 27
minutes::

    PASS  slack        36 of 36 items passed, 725 s
    OPEN  electrical   7 of 13 items passed, 717 s
    FAIL  clocks       14 of 17 items passed, 1342 s
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  routing      5 of 5 items passed, 1636 s
    SIGNOFF FAIL ofe (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, levels, faults, record

The clock check failed only on its pending row of port skew, which had
nothing left under it::

    fail pending/port_skew/*: nothing fails under the pending row ofe:clocks:port_skew/*: remove the row
    fail slew/func/TT: 46.06 ps (at most 45), u_refine/g_fetch_cur[0].row[9]$_DFF_P_/CLK; 5 of 22929 pins over

The following table compares R12's sign-off figures with R11's.

==========================  ==================  ==================
Figure                      R11                 R12
==========================  ==================  ==================
setup, SS, func             +7.2 ps             +6.6 ps
hold, SS / TT / FF          +25.1 / +16.4 /     +27.1 / +16.6 /
                            +8.9 ps             +9.0 ps
data and clock pins over    51 / 10 / 9         48 / 4 / 4
75 ps, SS / TT / FF
worst of those              127 ps              93.1 ps
clock pins over 45 ps, TT   9, worst 71.8 ps    5, worst 46.1 ps
port skew, SS               56.6 ps, 1 over     met
router violations           0                   0
power at TT                 132.5 mW            137.3 mW
IR drop, VDD / VSS          0.80% / 0.69%       1.19% / 1.52%
wire length                 970,095 um          967,306 um
==========================  ==================  ==================

At TT and FF only clock pins are over 75 ps: the SRAM clock pins of
``u_grad`` and ``u_ref_census_0`` (93.1 and 90.4 ps at SS) and two loads
of the refinement line buffer's root clock net. The IR drop stays under
the 2% limit. It rose far more than the power, because clock buffers of
the new tree sit close together on two rails, one of them a rail without
via stacks on a macro halo edge (``ir_r12.rst``). ``signoff/pending``
now holds R12's figures, with the port skew row removed. The command was not run
again after that change, so the verdict that the new list gives (open
on clocks and electrical) is read from this run's items.

What is left
============

- The SRAM clock nets and the root net of the refinement line buffer's
  subtree are set by their wires. They need a buffer near the macro's
  pin, or a shorter net from the tree, in the clock tree stage.
- The data pins that the ECO's reroute brings back over need the
  global-route stage's second repair (run T1), which is committed after
  R12 and was not run on R12.
- The trunk pass of runs L6 and L7 has not run on the whole block.
- Why hold repair stayed near 10,000 buffers with half the skew was not
  traced.

Continuous integration
======================

CI run C21 on 570c874 passed all 9 steps in 22.7 minutes, beside R12's
sign-off run, and C22 on e4e1767, which adds the global-route stage's
second repair and the records, in 17.1 minutes.
