===========================================================
R13: clock nets shortened, rebuilt from an empty build folder
===========================================================

.. sectnum::

Run
===

Run R13 is ``make signoff`` on a clean clone of 80cbcd5 with an empty
build folder, ``FLOW_CORES=12``, ``SIGNOFF_THREADS=12`` and
``SIGNOFF_ARGS=--record``. It adds three steps to the tree stage and
is the first rebuild with the global-route stage's second transition
repair (runs T1 and T2, ``slew_trials.rst``). Timing from the flow's own
sessions is at SS for setup and FF for hold, and SRAM timing rests on
the macros' typical-only views and is an estimate.

The following table lists the changes against R12.

========================================  ========  ================================================
Change                                    Commit    Reason
========================================  ========  ================================================
second transition repair and setup        30d50ce,  R12's global route left 199 pins over 75 ps at
recovery in the global-route stage        5080489   SS, and its ECO's reroute 48
buffer at each SRAM clock pin that lies   351fbd3   R12's SRAM clock pins of ``u_grad`` and
more than 20 um from its copy                       ``u_ref_census_0`` read 93 and 90 ps at SS,
                                                    set by the wire into the pin's 25 fF
leaf buffers more than 12 um from their   351fbd3   one g_fetch_cur[0] leaf buffer stood 41 um
registers moved to their centre                     from its nine registers (46.1 ps at TT)
nets below the clock gates with 4 or      80cbcd5   the refinement line buffer's root buffer drove
more loads over 60 um cut in halves                 16 buffers over 116 um (76 to 83 ps at SS)
========================================  ========  ================================================

Tree trials
===========

Both trials ran the tree stage on R12's placed database in a build
folder of their own, at 8 threads, with the scripts of the commit
named. The tree was then read on the placed block with placement
parasitics at SS, by a script of the trials that is not committed.
The following table compares them with R12's tree stage read the same
way.

==============================  ==========  ==========  ==========
Figure                          R12         351fbd3     80cbcd5
==============================  ==========  ==========  ==========
SRAM pin buffers                0           8           8
leaf buffers moved              0           17          17
wide nets split                 0           15          33
raise buffers                   509         575         540
hold buffers, tree stage        9,622       8,675       8,758
setup WNS before repair (ps)    -68.2       -49.9       -68.2
registers, 1% (ps)              460.2       468.2       459.3
registers, median (ps)          476.6       485.1       480.9
registers, 99% (ps)             495.1       496.9       493.9
clock pins over 45 ps at SS     336         247         118
worst clock pin (ps)            117.6       76.3        76.3
==============================  ==========  ==========  ==========

The worst clock pin of R12 is the SRAM clock pin of ``u_grad``. After the
SRAM pin buffers the worst clock pins are the inputs of raise buffers on
three nets of the ungated tree (``clknet_5_10_0_clk_root_regs`` and two
others), at 62 to 76 ps, which the trials left as they were.

The first trial split a wide net at its widest gap, and the global-route
stage on its tree (at 4 threads) showed that this was not enough::

    clkbuf_4_6__f_u_refine/line_clk/A      75.00   89.46  -14.46 (VIOLATED)
    clkbuf_4_7__f_u_refine/line_clk/A      75.00   88.77  -13.77 (VIOLATED)
    clkbuf_split_11/A                      75.00   79.53   -4.53 (VIOLATED)
    clkbuf_2_3__f_u_refine/g_fetch_cur[1].row_clk/A   75.00   78.46   -3.46 (VIOLATED)

The widest gap had taken two of the line buffer's 16 loads away, which
left 14 loads over 82 um, and moving the g_fetch_cur leaves to their
registers had widened the net above them to about 70 um. That stage
ended with 10 pins over 75 ps (7 of them clock buffer inputs), +4.1 ps
of setup and +7.4 ps of hold. R13 was first started on 351fbd3 and
stopped in its global route once this was seen. 80cbcd5 cuts every wide
net below a clock gate into equal halves, from 60 um and 4 loads on.

The global-route stage on the second trial's tree (at 3 threads) left a
single pin over the limit, the input of a branch copy that the gate of
``u_refine/g_fetch_cur[3]`` drives over about 46 um::

    clkbuf_wide_16/A                       75.00   87.10  -12.10 (VIOLATED)

The gate stands at the centre of its registers, which lie in two
groups about 50 um apart, so its own net spans both halves. Gates are
not moved again after the split, and this pin was left as it is. The
stage's worst setup slack was +4.5 ps, its worst hold slack +9.7 ps
and its wire 1,210,143 um.

Global route
============

R13 reproduced the second trial's tree and global route at 12 threads,
with the same counts at every step::

    [INFO RSZ-0034] Found 180 slew violations.
    [INFO RSZ-0038] Inserted 321 buffers in 178 nets.
    [INFO RSZ-0032] Inserted 425 hold buffers.
    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 53 buffers in 29 nets.
    Timing after global_route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

The following table compares the stage with R12's.

=========================  ==================  ==================
Figure                     R12                 R13
=========================  ==================  ==================
wire length                1,211,364 um        1,210,143 um
overflow                   0                   0
worst setup slack, SS      0.0 ps              +4.5 ps
worst hold slack           +9.4 ps             +9.7 ps
hold buffers, stage        841                 425
M5, M6, M7 usage           16.1%, 6.4%, 0.6%   16.3%, 6.5%, 0.5%
pins over 75 ps, SS        199 (36 clock)      1 (clock)
=========================  ==================  ==================

The only pin over the limit is ``clkbuf_wide_16/A`` (87.1 ps). With no
overflow, setup and hold met with their margins and one known
transition miss, detailed routing was started on this database.

Detailed route
==============

The router ran to its own end at 12 threads and left no violation after
seven passes, in 1 h 15 min at a peak of 47.7 GB, with nothing else on
the machine but short reads::

    [INFO DRT-0199]   Number of violations = 33660.
    [INFO DRT-0199]   Number of violations = 3644.
    [INFO DRT-0199]   Number of violations = 2025.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 966371 um.

ECO
===

Extraction of the routed block gave 63 pins over the limit, against
R12's 219, and the repair took them all under it::

    ECO extracted: setup WNS 10.4 ps (SS), TNS 0.0 ps, hold WNS 26.6 ps (SS) 1.4 ps (FF), 0 setup and 0 hold endpoints, 63 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 27 slew violations.
    ECO slew: setup WNS -6.4 ps (SS), TNS -8.9 ps, ... 0 slew and 0 capacitance violations
    ECO setup: setup WNS 2.9 ps (SS), TNS 0.0 ps, ... 0 slew and 0 capacitance violations
    ECO repaired: setup WNS 2.9 ps (SS), TNS 0.0 ps, hold WNS 26.6 ps (SS) 1.4 ps (FF), 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO cells added or resized: 43, held in place: 149946

No net stopped the repair on RSZ-0074 this time, and the setup repair
won back the 16.8 ps that the slew repair had cost without bringing a
pin back over the limit. R12's ECO had changed 110 cells.

The reroute of the 72 changed nets ran to the router's own end in four
passes::

    [INFO DRT-0199]   Number of violations = 248.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    ECO routed: setup WNS 10.7 ps (SS), TNS 0.0 ps, hold WNS 26.6 ps (SS) 1.4 ps (FF), 0 setup and 0 hold endpoints, 2 slew and 0 capacitance violations

Two data pins in ``u_refine/u_warp`` came back over the limit on the
rerouted wires (``hold87357/A`` at 81.1 ps and ``wire96563/Y`` at
79.2 ps), against 48 pins after R12's reroute.

Sign-off
========

``tests/signoff.sh`` ran the sign-off command at 12 threads (23 min)
beside the project's own checks. The whole run, from the empty build
folder to the verdict, took 3 h 36 min (07:35 to 11:12)::

    SIGNOFF FAIL ofe (not signed off): 25 passed; failed: clocks; open: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    fail pending/slew/* | nothing fails under the pending row ofe:clocks:slew/*: remove the row
    fail slew/func/SS | 2 pins over; worst u_refine/u_warp/hold87357/A 0.08106 ns (at most 0.075), u_refine/u_warp/wire96563/Y 0.07924 ns (at most 0.075)
    fail views/ofe_SS.lib | 908 entries differ from build/views/ofe_SS.lib

    PASS  scan_shift (283 s)
    PASS  xprop (1 s)
    FAIL  clock_layers (5 s)      fail: 2697 trunk wire pieces lie outside M5 to M7 beyond pin access
    PASS  figures (351 s)

The clock transition check passed with no pin over 45 ps, so its
pending row had to go, and the views differ because the block changed.
Both are answered in the commit that follows the run. The following
table compares the sign-off figures with R12's.

=============================  ==================  ==================
Figure                         R12                 R13
=============================  ==================  ==================
setup, func SS                 +6.6 ps             +10.7 ps
hold, SS, TT, FF               +27.1, +16.6, +9.0  +21.9, +16.6, +8.1
pins over 75 ps, SS, TT, FF    48, 4, 4            2, 0, 0
clock pins over 45 ps, TT      5 (46.1 ps)         0
IR drop, VDD and VSS           1.19%, 1.52%        1.17%, 1.48%
power at TT                    137.3 mW            137.6 mW
standard cells                 151,135             149,989
hold buffers                   10,435              9,159
skew at SS (registers)         63.0 ps             71.5 ps
mean insertion at SS           431.2 ps            431.7 ps
port registers at SS           -7.5 / +16.6 ps     -8.0 / +15.3 ps
SLVT share                     8.90%               9.09%
trunk pieces below M5          2,660               2,697
=============================  ==================  ==================

Sign-off on bd0b739
===================

Commit bd0b739 commits R13's views and removes the two rows. ``make
signoff`` on it, in the same clone and build folder, rebuilt no stage
and ran the command at 12 threads (27 min)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults
    PASS  scan_shift (473 s)
    PASS  xprop (1 s)
    FAIL  clock_layers (5 s)
    PASS  figures (504 s)

Its figures equal the first run's, and the record check passed against
the table that the first run wrote. The lock check is not applicable in
a clone that has no locked limits beside it. The open items are data
transition (2 pins at SS) and the clock-layer check.

Not checked
===========

The skew at SS rose by 8.5 ps against R12, from the SRAM pin buffers and
the split nets, which the raise step balanced only in part; this was
not traced further. The gate of ``u_refine/g_fetch_cur[3]``, whose branch
copy read 87.1 ps at global route, is within the limit on the extracted
wires. Moving a gate to the centre of its root buffers after the split
was not tried.
