=================================================
R3 and R4: trunk rule, layer shares and a fence
=================================================

Runs
====

R3 routed R2's clock-tree database again from global route, with the
global-route settings of a6e530e: the clock trunk rule at double
spacing and the default width, and more room left on M2 and M3. Global
and detailed routing ran through ``make final`` at 12 threads. The
placement, tree and hold passes are R2's (c996bd1), with the frozen RTL
of db48349.

R4 started from R2's floorplan in a build folder of its own and ran
placement with the cost array fence of 73bdcfb, then R2's tree and hold
settings and a6e530e's global route, through ``make global-route`` at 4
threads beside R3. Its floorplan stage ran again, because the stamps
of a folder elsewhere name other paths, and gave the same floorplan.

Timing up to global route comes from the flow's own sessions at SS for
setup and FF for hold, with placement or global-route parasitics. SRAM
timing rests on the macros' typical-only views and is an estimate.

Changes from R2
===============

The following table gives what R2 showed and what changed.

=================================================  ===============================================
Seen in R2                                         Change
=================================================  ===============================================
16,117 rect-only violations on M5 to M7, where     Trunk rule at double spacing only
the trunks ran at 48 nm and 64 nm, widths that     (``flow/route_pre.tcl``), R3 and R4
the kit's width tables do not allow
M2 and M3 at 43% of their global-route capacity,   Global-route adjustments of M2 and M3 from
M2 holding 25,000 of 61,390 router violations      0.30 and 0.20 to 0.45 and 0.30, R3 and R4
Cost array on both sides of column C4/C5, nets     Fence in band C during global placement
detoured through the mid-height channel            (``flow/place_fence.tcl``), R4
=================================================  ===============================================

R3: global route
================

Global route converged without overflow, a little slower than R2's
(1,018, 311, 50 and 5 overflows after rounds 5, 10, 15 and 20). M2's
demand fell by 14% and M4 and M5 took the difference::

    M2              898153        426731           47.51%             0 /  0 /  0
    M3             1596316        733266           45.93%             0 /  0 /  0
    M4             1498065        398584           26.61%             0 /  0 /  0
    M5             1674081        302773           18.09%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1421673 um
    Timing after global_route: setup WNS -527.4 ps, TNS -44068.8 ps, hold WNS -221.9 ps

The worst paths are still those of the cost array split across column
C4/C5. The leaf clock net ``clknet_4_3__leaf_u_cost_array/current_clk[1]``
spans x = 164.6 to 215.8 um with 10 pins, has 410 um of guides and
reaches its flops with 645 ps of transition. The worst hold path ends on
a window-register flop whose gated subtree root,
``clknet_0_u_cost_array/window_clk``, spans both sides of the column
(390 um of guides on M5 and M6 for an 86 x 46 um box).

R3: detailed routing
====================

Pin access took 12 minutes. The first iteration, at 12 threads, took 69
minutes (R2: 98 at 8) and left 36% fewer violations than R2's. The
rect-only and non-sufficient metal markers are gone::

    [INFO DRT-0199]   Number of violations = 39308.
    [INFO DRT-0267] cpu time = 12:26:48, elapsed time = 01:08:58, memory = 42980.27 (MB), peak = 46409.48 (MB)
    Total wire length = 1137045 um.

The following table gives the violations left by the first iteration,
by kind, against R2.

==================  ========  ========  ====================================
Kind                R2        R3        Where most of R3's are
==================  ========  ========  ====================================
Rect only           16,117    0
End-of-line keep    14,353    12,525    M2 (9,891)
Recheck             14,652    14,900    M2 (7,559), M3 (4,883)
Short               6,341     4,625     M2 (2,570)
Metal spacing       6,057     4,084     M3 (1,901)
End of line         2,678     2,169     M2 (1,570)
Cut spacing         1,156     1,005     V4 (602)
Non-sufficient      36        0
==================  ========  ========  ====================================

The router's memory again followed its progress, from 16.4 GB at 10% to
a peak of 46.4 GB, and the machine's swap file held up to 15 GB of it
while R4 and a CI run shared the machine.

Iterations 1 and 2 took 89 and 44 minutes::

    [INFO DRT-0199]   Number of violations = 4510.
    [INFO DRT-0199]   Number of violations = 2529.
    [INFO DRT-0267] cpu time = 37:10:29, elapsed time = 03:21:25, memory = 43133.54 (MB), peak = 47648.84 (MB)
    Total wire length = 1131842 um.
    Total number of vias = 1527254.

Of the 2,529 violations left, 1,173 are end-of-line keep-out or end of
line (928 on M2), 594 metal spacing (432 on M3), 450 recheck, 211 shorts
and 101 cut spacing. Antenna repair found nothing to do, since the
kit's technology LEF has no antenna rules. Fill, the final report with
extraction and the GDS merge took 13 minutes.

R3: sign-off
============

The checkout held the fence commit by then, so ``make signoff`` would
have rebuilt the block from placement. ``tests/signoff.sh``, the
recipe's second half, was run alone on R3's database with
``SIGNOFF_THREADS=14`` and ``SIGNOFF_ARGS=--record``, from commit
d6ffc07's configuration. Its clock-layer report stopped on the first
wire patch (``dbWireDecoder.getRect`` has no Python binding for its
output arguments); d6ffc07 places a patch at its wire point, and the
report was run again on the same database. The following table gives
the checks.

===========  ======  ===============================================================
Check        Result  Figure
===========  ======  ===============================================================
lock         pass
design       pass
size         pass
bench        pass    16 of 16 items
structure    fail    16 unread inputs, ``reg_wdata`` bits 31:16
placement    pass
coverage     pass
grid         pass
crossings    fail    the shift-mode entry ``other/rst_n`` matches no crossing for
                     ``reg_rst_n``
equiv        pass    compared with ``scan_en`` at 0
mutants      pass    five survivors, as in F4
gatesim      pass    24 of 24 items, synthesized and final netlists
rtl          pass    269 of 70,943 compare points on 20,000 random cycles
lvs          fail    109 shorts
macros       pass
parasitics   pass
electrical   fail    3,197 pins over 75 ps at SS, worst 1.123 ns
slack        fail    setup -633.1 ps at SS (367 endpoints), -371.0 ps at TT,
                     -262.3 ps at FF; hold -181.0 ps at SS, -191.3 ps at FF (840
                     endpoints); pulse width -207.4 ps at SS (27 flops)
corners      pass
drc          fail    11 rules on 138 of 690 windows, 520 of them M6.W.2
power        pass
ir           pass    VDD 0.73%, VSS 0.71% (estimate: SRAM power as specified)
exceptions   pass
constrained  pass
clocks       fail    port skew 61.0 ps (at most 45.5 ps), 6 of 420 port registers;
                     clock slew 622.6 ps at TT, 132 pins
sdc          pass
===========  ======  ===============================================================

The own checks gave the following.

============  ======  ==============================================================
Check         Result  Figure
============  ======  ==============================================================
scan_shift    pass    8 of 8 chains shift a pattern through the routed netlist
xprop         pass    control outputs known after reset
figures       pass    47.0% of the core outside the macros; insertion 381.7 to
                      710.1 ps (mean 458.4) at SS, skew 328.4 ps
clock_layers  fail    577 trunk nets, 10,397 um on M5, 10,325 um on M6, 124 um on
                      M7; 2,627 pieces (about 640 um) on M2 to M4 outside pin access.
                      SLVT 8.19%
============  ======  ==============================================================

The routing check had not ended when this record was written, so the
run has no verdict line and ``runs/signoff.csv`` was not written. It
checks the routed database in strips, and its first five gave 151, 298,
343, 794 and 664 markers before a second pass with other strips began.

The structure and crossings misses were faults of the configuration.
No register field above bit 15 is writable, so ``reg_wdata`` bits 31:16
are now listed under ``[[allow]]`` with that reason, and the shift-mode
crossing entry, which matched no crossing from ``reg_rst_n``, names
``rst_n`` alone. ``signoff run --only structure,crossings`` on the same
database then passed both, apart from the pending rows that they left
empty, which were removed.

The setup, slew and pulse-width misses all sit in the cost array and
its clock nets, as the global route showed: the worst setup path starts
at ``u_cost_array/g_current[1].census_row[58]`` and the worst pulse
width and clock slew are at ``g_current[1].census_row[15]``, behind a
leaf clock net that crosses column C4/C5. The hold misses are scan and
data hops between cost array flops on different gated subtrees, whose
clock nets took the same detours. The DRC markers of M6.W.2 repeat at
the 5.4 um pitch of the power grid's M5 and M6 stripes, and the
V7.M7.EN.1 markers sit on via stacks, so the grid's connection from M5
to M8 is the first place to look. These have not been traced further.

R4: placement with the fence
============================

The fence held the cost array's 32,133 synthesized instances in band C
through global placement, and every other unit stayed out of it::

    Cost array fence: 32133 instances in band C
    Timing after global_place: setup WNS -73.5 ps, TNS -8013.3 ps, hold WNS -17.3 ps
    Timing after detail_place: setup WNS -18.8 ps, TNS -34.8 ps, hold WNS -17.5 ps

After detailed placement 99.0% of the cost array's 38,882 instances lie
in band C (57.5% in R2), and the census moved from band C to band B, as
the plan places it (80.1% of it lay in band C in R2). After global
placement 553 cost array instances lay outside band C, all of them
buffers that timing-driven global placement had added. They join no
group, so the fence kept them out, most of them within 30 um of its
edge or in the south of band B on the read data of ref census 1, whose
pins face band B. Counts come from a short odb script in a scratch
session.

The tree and hold passes ran with R2's settings::

    Port clock round 3: earliest register 12.6 ps before the mean, 0 clock nets to delay
    Timing after clock_tree_before_repair: setup WNS -38.1 ps, TNS -789.9 ps, hold WNS -120.9 ps
    [INFO RSZ-0032] Inserted 18712 hold buffers.
    Timing after clock_tree: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -68.3 ps
    [INFO RSZ-0032] Inserted 1688 hold buffers.
    Timing after clock_tree_hold: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

The following table gives the clock arrival at the register and SRAM
clock pins (``flow/figures.py`` on the tree target's database, placement
parasitics) against R2.

======  ========  =====  ========  =========  ========  =========  ============
Corner  Sinks     Pins   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  R2 skew (ps)
======  ========  =====  ========  =========  ========  =========  ============
SS      register  22891  387.0     447.5      508.5     121.4      179.1
SS      SRAM      13     418.7     464.1      515.4     96.6       102.3
SS      reg_clk   38     84.0      84.3       84.6      0.5        1.0
FF      register  22891  237.1     273.0      312.1     74.9       107.0
FF      SRAM      13     256.6     290.1      327.0     70.4       61.9
======  ========  =====  ========  =========  ========  =========  ============

The database holds 159,953 standard cells, 12,629 of them SLVT (7.9%),
filling 46.5% of the core outside the macros (61.2% with them).

Global route converged faster than R3's (484 overflows after round 5,
against 1,018) and took 5.5 minutes of routing against 17.7::

    M2              898801        377345           41.98%             0 /  0 /  0
    M3             1596316        699876           43.84%             0 /  0 /  0
    M4             1498065        291596           19.46%             0 /  0 /  0
    M5             1674081        268647           16.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1232602 um
    Timing after global_route: setup WNS -117.1 ps, TNS -1809.9 ps, hold WNS -36.4 ps

The following table compares the global routes.

==========================  ===========  ===========  ===========
Figure                      R2           R3           R4
==========================  ===========  ===========  ===========
Wire (um)                   1,380,021    1,421,673    1,232,602
Setup WNS (ps)              -899.4       -527.4       -117.1
Setup TNS (ps)              -27,416.7    -44,068.8    -1,809.9
Hold WNS (ps)               -108.2       -221.9       -36.4
Overflow                    0            0            0
==========================  ===========  ===========  ===========

R4's worst path is the census write data to ``u_ref_census_5`` at the
far end of band C. The census drives the 128-bit write data of the six
ref census macros from band B, and one buffer on it sees 42.9 fF and
559 ps of transition, so the last wire costs 187 ps. The same path
starts with four hold buffers (about 230 ps) after ``u_census/swap``.
Repair on global-route parasitics, still skipped, would buffer that net.
