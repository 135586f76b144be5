======================
Helmond-OFE: run table
======================

.. sectnum::

Runs
====

Every run that decided something is listed here, failed ones too, with the
commit whose tree it ran. Layout figures are at SS with the aged derates,
OCV and 30 ps of uncertainty. Timing before the clock tree uses ideal
clocks. SRAM figures rest on the macros' typical-only views and are
estimates.

The following table gives the flow runs.

====  =======  ===================  ========  =========  =====  ========  ========  ===================  ===========================
Run   Commit   Stage reached        WNS (ps)  TNS (ps)   Hold   Overflow  DRC       Area (um2)           Record
====  =======  ===================  ========  =========  =====  ========  ========  ===================  ===========================
S1    2ee8209  synthesis            n/a       n/a        n/a    n/a       n/a       16,299 cells         ``s1_synth.rst``
P1    2ee8209  global placement     -48.7     -774.9     n/a    n/a       n/a       65,136 core          ``p1_place.rst``
P1    2ee8209  detailed placement   -41.6     -552.4     n/a    n/a       n/a       65,136 core          ``p1_place.rst``
S2    2b14d34  synthesis            n/a       n/a        n/a    n/a       n/a       16,420 cells         ``p2_place.rst``
P2    2b14d34  global placement     +2.3      0          n/a    n/a       n/a       65,287 core          ``p2_place.rst``
P2    2b14d34  detailed placement   +3.2      0          n/a    n/a       n/a       65,287 core          ``p2_place.rst``
S3    db48349  synthesis            n/a       n/a        n/a    n/a       n/a       16,469 cells         ``r1_route.rst``
R1    d851cfe  global placement     -34.8     -2,695.4   n/a    n/a       n/a       65,450 core          ``r1_route.rst``
R1    d851cfe  detailed placement   -35.4     -149.6     n/a    n/a       n/a       65,450 core          ``r1_route.rst``
R1    1beb40e  clock tree           -9.9      -9.9       -111   n/a       n/a       21,814 cells         ``r1_route.rst``
R1    1beb40e  global route 1       n/a       n/a        n/a    7,608     n/a       stopped              ``r1_route.rst``
R1    2fb40b3  global route 2       n/a       n/a        n/a    9,131     n/a       stopped              ``r1_route.rst``
R1    2f2df5d  global route 3       n/a       n/a        n/a    0         n/a       stopped in repair    ``r1_route.rst``
R1    054b549  global route 4       -980.3    -39,935.5  -220   0         n/a       1,315,183 um wire    ``r1_route.rst``
R1    054b549  detailed route       n/a       n/a        n/a    n/a       37k       stopped at 80%       ``r1_route.rst``
R2    59c9fc4  global placement     -37.5     -8,141.4   n/a    n/a       n/a       65,450 core          ``r2_route.rst``
R2    59c9fc4  detailed placement   -30.0     -33.2      n/a    n/a       n/a       65,450 core          ``r2_route.rst``
R2    ba129da  clock tree           -0.3      -0.3       -148   n/a       n/a       22,002 um2 cells     ``r2_route.rst``
R2    c996bd1  second hold pass     -0.4      -0.7       0.0    n/a       n/a       +1.3% cell area      ``r2_route.rst``
R2    c996bd1  global route         -899.4    -27,416.7  -108   0         n/a       1,380,021 um wire    ``r2_route.rst``
R2    f479f5e  detailed route 0     n/a       n/a        n/a    n/a       61k       1,109,875 um wire    ``r2_route.rst``
R2    f479f5e  detailed route 1     n/a       n/a        n/a    n/a       n/a       stopped              ``r2_route.rst``
R3    a6e530e  global route         -527.4    -44,068.8  -222   0         n/a       1,421,673 um wire    ``r3_route.rst``
R3    a6e530e  detailed route 0     n/a       n/a        n/a    n/a       39k       1,137,045 um wire    ``r3_route.rst``
R3    a6e530e  detailed route 2     n/a       n/a        n/a    n/a       2,529     1,131,842 um wire    ``r3_route.rst``
R3    d6ffc07  sign-off, extracted  -633.1    -47,760    -191   n/a       11 rules  47.0% of free core   ``r3_route.rst``
R4    73bdcfb  global placement     -73.5     -8,013.3   n/a    n/a       n/a       65,450 core          ``r3_route.rst``
R4    73bdcfb  detailed placement   -18.8     -34.8      n/a    n/a       n/a       65,450 core          ``r3_route.rst``
R4    73bdcfb  clock tree           0.0       0.0        -68    n/a       n/a       18,712 hold buffers  ``r3_route.rst``
R4    73bdcfb  second hold pass     0.0       0.0        0.0    n/a       n/a       22,289 um2 cells     ``r3_route.rst``
R4    73bdcfb  global route         -117.1    -1,809.9   -36    0         n/a       1,232,602 um wire    ``r3_route.rst``
R4    8bb83de  detailed route 0     n/a       n/a        n/a    n/a       33k       978,375 um wire      ``r4_route.rst``
R4    8bb83de  detailed route 2     n/a       n/a        n/a    n/a       1,854     973,874 um wire      ``r4_route.rst``
R4    8bb83de  sign-off, extracted  -78.6     -322       -10    n/a       7 rules   46.5% of free core   ``r4_route.rst``
R5    f0f3384  global placement     -162.3    -852.9     n/a    n/a       n/a       65,450 core          ``r5_route.rst``
R5    f0f3384  detailed placement   -25.4     -97.7      n/a    n/a       n/a       65,450 core          ``r5_route.rst``
R5    f0f3384  clock tree           -0.5      -0.5       0.0    n/a       n/a       9,066 hold buffers   ``r5_route.rst``
R5    f0f3384  global route         -26.7     -2,053.5   -29    0         n/a       1,209,455 um wire    ``r5_route.rst``
R5    f0f3384  detailed route 2     n/a       n/a        n/a    n/a       1,884     964,430 um wire      ``r5_route.rst``
R5    f0f3384  ECO extracted        +4.0      0          -18    n/a       n/a       202 slew pins        ``r5_route.rst``
R5    f0f3384  ECO route 0, half    n/a       n/a        n/a    n/a       2.48M     stopped              ``r5_route.rst``
R6a   ac20c52  ECO route 0, 30%     n/a       n/a        n/a    n/a       1.56M     stopped              ``r6_eco.rst``
R6b   ac20c52  ECO route 0, 30%     n/a       n/a        n/a    n/a       1.57M     stopped              ``r6_eco.rst``
R6c   fa0f88e  ECO route 0          +4.0      0          -2     n/a       1,527     964,466 um wire      ``r6_eco.rst``
R6c   fa0f88e  final stage          n/a       n/a        n/a    n/a       n/a       grid check failed    ``r6_eco.rst``
R7    5686050  ECO repair           +4.0      0          -10    n/a       n/a       placement failed     ``r6_eco.rst``
R8    b4cc8aa  ECO route 0          +4.0      0          -2     n/a       1,527     964,466 um wire      ``r6_eco.rst``
R8    b3d7be2  sign-off, extracted  +4.0      0          +1.2   n/a       4 rules   44.8% of free core   ``r8_signoff.rst``
R9a   b3d7be2  ECO repair           -14.2     -41.9      +0.3   n/a       n/a       314 cells changed    ``r9_eco.rst``
R9b   e53071c  ECO repair           +4.0      0          +0.3   n/a       n/a       51 slew pins         ``r9_eco.rst``
R9b   e53071c  ECO route 0          +4.0      0          -2.5   n/a       2,598     964,344 um wire      ``r9_eco.rst``
R9c   a4e547f  ECO route 1          n/a       n/a        n/a    n/a       1,490     stopped in pass 2    ``r9_eco.rst``
R10   69f9d84  global route         n/a       n/a        n/a    0         n/a       1,209,455 um wire    ``r10_signoff.rst``
R10   69f9d84  detailed route 2     n/a       n/a        n/a    n/a       1,884     1 h 50 min           ``r10_signoff.rst``
R10   69f9d84  ECO route 0          n/a       n/a        n/a    n/a       1,527     42 min               ``r10_signoff.rst``
R10   69f9d84  sign-off, extracted  met       0          met    n/a       4 rules   44.8% of free core   ``r10_signoff.rst``
R11   c28d087  detailed placement   0.0       0.0        n/a    n/a       n/a       65,450 core          ``r11_route.rst``
R11   e6e0b17  clock tree           0.0       0.0        0.0    n/a       n/a       9,700 hold buffers   ``r11_route.rst``
R11   e6e0b17  global route         -0.3      -0.3       +9.5   0         n/a       1,215,230 um wire    ``r11_route.rst``
R11   e6e0b17  detailed route 0     n/a       n/a        n/a    n/a       33k       974,194 um wire      ``r11_route.rst``
R11   e6e0b17  detailed route 6     n/a       n/a        n/a    n/a       0         970,054 um wire      ``r11_route.rst``
R11   e3701d2  ECO extracted        +7.3      0          -0.2   n/a       n/a       89 slew pins         ``r11_route.rst``
R11   e2a5eb1  ECO route 3          +7.2      0          -0.2   n/a       0         51 slew pins         ``r11_route.rst``
R11   e2a5eb1  sign-off, extracted  +7.2      0          +8.9   n/a       0 rules   45.2% of free core   ``r11_route.rst``
L1    e6e0b17  detailed route 1     n/a       n/a        n/a    n/a       5         412 trunk pieces     ``clock_layer_trials.rst``
L2    e6e0b17  detailed route 1     n/a       n/a        n/a    n/a       176       407 trunk pieces     ``clock_layer_trials.rst``
L3    e6e0b17  guides read          n/a       n/a        n/a    n/a       n/a       stopped, DRT-0229    ``clock_layer_trials.rst``
L4    e6e0b17  guides read          n/a       n/a        n/a    n/a       n/a       stopped, DRT-0218    ``clock_layer_trials.rst``
L5    e6e0b17  trunk pass 1         n/a       n/a        n/a    n/a       12        stopped, signal 11   ``clock_layer_trials.rst``
L6    e6e0b17  detailed route 1     n/a       n/a        n/a    n/a       12        158 trunk pieces     ``clock_layer_trials.rst``
L7    e6e0b17  detailed route 1     n/a       n/a        n/a    n/a       219       158 trunk pieces     ``clock_layer_trials.rst``
T1    30d50ce  global route trial   +0.5      0          +9.5   n/a       n/a       0 data slew pins     ``slew_trials.rst``
T1    30d50ce  global route         -1.3      -2.4       +9.5   0         n/a       0 data slew pins     ``slew_trials.rst``
T1    5080489  global route trial   +5.1      0          +9.5   n/a       n/a       0 data slew pins     ``slew_trials.rst``
T1    5080489  global route         +4.8      0          +9.5   0         n/a       0 data slew pins     ``slew_trials.rst``
T2    7c2fc4c  ECO trial            +3.6      0          +0.9   n/a       n/a       0 data slew pins     ``slew_trials.rst``
R12   9b05802  clock tree trial     -0.1      -0.1       0.0    n/a       n/a       11,746 hold buffers  ``r12_route.rst``
R12   63acf6d  clock tree           -0.2      -0.2       0.0    n/a       n/a       9,594 hold buffers   ``r12_route.rst``
R12   63acf6d  global route         0.0       0.0        +9.4   0         n/a       1,211,364 um wire    ``r12_route.rst``
R12   63acf6d  detailed route 0     n/a       n/a        n/a    n/a       33k       n/a                  ``r12_route.rst``
R12   63acf6d  detailed route 6     n/a       n/a        n/a    n/a       0         967,223 um wire      ``r12_route.rst``
R12   a1cb007  ECO extracted        +12.0     0          +1.6   n/a       n/a       219 slew pins        ``r12_route.rst``
R12   a1cb007  ECO route 5          +6.6      0          +1.5   n/a       0         48 slew pins         ``r12_route.rst``
R12   570c874  sign-off, extracted  +6.6      0          +9.0   n/a       0 rules   45.3% of free core   ``r12_route.rst``
R13   351fbd3  clock tree trial     -0.2      -0.2       0.0    n/a       n/a       8,675 hold buffers   ``r13_route.rst``
R13   351fbd3  global route trial   +4.1      0          +7.4   0         n/a       10 slew pins         ``r13_route.rst``
R13a  351fbd3  global route         n/a       n/a        n/a    n/a       n/a       stopped              ``r13_route.rst``
R13   80cbcd5  clock tree trial     0.0       0.0        0.0    n/a       n/a       8,758 hold buffers   ``r13_route.rst``
R13   80cbcd5  global route trial   +4.5      0          +9.7   0         n/a       1 slew pin           ``r13_route.rst``
R13   80cbcd5  clock tree           0.0       0.0        0.0    n/a       n/a       8,758 hold buffers   ``r13_route.rst``
R13   80cbcd5  global route         +4.5      0          +9.7   0         n/a       1,210,143 um wire    ``r13_route.rst``
R13   80cbcd5  detailed route 6     n/a       n/a        n/a    n/a       0         966,371 um wire      ``r13_route.rst``
R13   80cbcd5  ECO extracted        +10.4     0          +1.4   n/a       n/a       63 slew pins         ``r13_route.rst``
R13   80cbcd5  ECO route 3          +10.7     0          +1.4   n/a       0         2 slew pins          ``r13_route.rst``
R13   80cbcd5  sign-off, extracted  +10.7     0          +8.1   n/a       0 rules   45.2% of free core   ``r13_route.rst``
R13   bd0b739  sign-off, extracted  +10.7     0          +8.1   n/a       0 rules   SIGNOFF OPEN         ``r13_route.rst``
S4    0cfc231  synthesis            n/a       n/a        n/a    n/a       n/a       120,410 cells        ``r14_route.rst``
R14   0cfc231  detailed placement   0.0       0.0        n/a    n/a       n/a       65,450 core          ``r14_route.rst``
R14a  0cfc231  clock tree trial     n/a       n/a        n/a    n/a       n/a       stopped, 102.9 ps    ``r14_route.rst``
R14b  0cfc231  clock tree trial     n/a       n/a        n/a    n/a       n/a       stopped, 123.6 ps    ``r14_route.rst``
R14   0cfc231  clock tree           0.0       0.0        0.0    n/a       n/a       10,146 hold buffers  ``r14_route.rst``
R14   0cfc231  global route         +5.0      0          +10.0  0         n/a       1,233,873 um wire    ``r14_route.rst``
R14   0cfc231  detailed route 7     n/a       n/a        n/a    n/a       0         985,538 um wire      ``r14_route.rst``
R14   0cfc231  ECO extracted        -3.6      -4.3       +0.6   n/a       n/a       72 slew pins         ``r14_route.rst``
R14   0cfc231  ECO repair           +0.4      0          +0.6   n/a       n/a       1 slew pin           ``r14_route.rst``
S5    b0994d4  synthesis            n/a       n/a        n/a    n/a       n/a       119,905 cells        ``r15_route.rst``
R15   b0994d4  detailed placement   0.0       0.0        n/a    n/a       n/a       65,450 core          ``r15_route.rst``
R15   d618075  clock tree           0.0       0.0        0.0    n/a       n/a       7,677 hold buffers   ``r15_route.rst``
R15   293dfed  global route         n/a       n/a        n/a    0         n/a       stopped, EST-0104    ``r15_route.rst``
R15   286e3d3  clock tree, last     -11.1     -31.4      0.0    n/a       n/a       572 hold buffers     ``r15_route.rst``
R15   286e3d3  global route         0.0       0.0        0.0    0         n/a       1,223,440 um wire    ``r15_route.rst``
R15   286e3d3  detailed route 6     n/a       n/a        n/a    n/a       0         976,707 um wire      ``r15_route.rst``
R15   dbf600a  ECO extracted        +4.5      0          +0.8   n/a       n/a       50 slew pins         ``r15_route.rst``
R15   dbf600a  ECO repair           0.0       0          0.0    n/a       n/a       342 cells changed    ``r15_route.rst``
R15   dbf600a  ECO route 1          n/a       n/a        n/a    n/a       24        stopped, DRT-1231    ``r15_route.rst``
R16   a933c97  global route         0.0       0.0        0.0    0         n/a       1,223,440 um wire    ``r16_route.rst``
M1    a933c97  detailed route 0     n/a       n/a        n/a    n/a       n/a       stopped, 26.2 GB     ``r16_route.rst``
M2    a933c97  detailed route 0     n/a       n/a        n/a    n/a       n/a       stopped, 33 GB       ``r16_route.rst``
M3    e2ccbc7  detailed route 0     n/a       n/a        n/a    n/a       35,128    stopped, 46.2 GB     ``r16_route.rst``
R16   ea403bd  detailed route 6     n/a       n/a        n/a    n/a       0         976,707 um wire      ``r16_route.rst``
R16   ea403bd  ECO extracted        +4.5      0          +0.8   n/a       n/a       50 slew pins         ``r16_route.rst``
R16   ea403bd  ECO repair           0.0       0          0.0    n/a       n/a       342 cells changed    ``r16_route.rst``
R16   ea403bd  ECO route 5          +4.5      0          -4.1   n/a       0         977,020 um wire      ``r16_route.rst``
R16   7addf89  sign-off, extracted  +1.3      0          +4.8   n/a       0 rules   45.4% of free core   ``r16_route.rst``
R16   cdda6c0  sign-off, extracted  +1.3      0          +4.8   n/a       0 rules   SIGNOFF OPEN         ``r16_route.rst``
R17t  3e0cfa3  clock tree trial     0.0       0.0        0.0    n/a       n/a       9,511 hold buffers   ``r17_route.rst``
R17t  5b68049  ECO trial on R16     +4.5      0          0.0    n/a       n/a       151 cells changed    ``r17_route.rst``
R17   3e0cfa3  clock tree           0.0       0.0        0.0    n/a       n/a       9,511 hold buffers   ``r17_route.rst``
R17   5b68049  global route         0.0       0.0        0.0    0         n/a       1,231,333 um wire    ``r17_route.rst``
R17   5b68049  detailed route 6     n/a       n/a        n/a    n/a       0         982,297 um wire      ``r17_route.rst``
R17   5b68049  ECO extracted        +5.5      0          +2.1   n/a       n/a       59 slew pins         ``r17_route.rst``
R17   5b68049  ECO repair           +5.5      0          +2.1   n/a       n/a       68 cells changed     ``r17_route.rst``
R17   5b68049  ECO route 3          +5.5      0          -2.8   n/a       0         982,536 um wire      ``r17_route.rst``
R17   5b68049  sign-off, extracted  +5.5      0          +5.8   n/a       0 rules   45.9% of free core   ``r17_route.rst``
R17   c61b18c  sign-off, extracted  +5.5      0          +5.8   n/a       0 rules   SIGNOFF OPEN         ``r17_route.rst``
====  =======  ===================  ========  =========  =====  ========  ========  ===================  ===========================

Timing up to detailed placement uses ideal clocks. From the clock tree on,
clocks are propagated, setup is read at SS and hold at FF, with placement
parasitics. Overflow is the number of global-route cells still over
capacity when the router stopped, and DRC the detailed router's own
violation count. Runs S3 and R1 build the RTL of db48349, which is the
frozen RTL.

R4's detailed routing and sign-off and runs C7 to C9 ran on commits that
are not kept in the history. Their changes stand in 8bb83de (stage
stamps without paths), c365f66 (power grid via stacks), 28c8b68 (ECO
stage) and f0f3384 (scan chains by clock group), and the tables name the
commit that holds the same flow, RTL and test files as the one run; C9
ran with the documentation of R4 as well, which changes no check.

Runs R6a and R6b ran on the tree of ac20c52 with ECO scripts that were
not committed. R6a differs from fa0f88e in its repair (slew, setup and
hold with 10 ps of margin, as in R5), in its reroute of two passes and
in extracting in the ECO session, R6b only in the last
(``r6_eco.rst``).

Run R9a ran on the tree of b3d7be2 with R5's slew and setup repair put
back into the ECO script, uncommitted. R9b's repair ran on the script of
e53071c before its title line was reworded, which changes no command.
Commits e53071c and a4e547f are not in the history of ``main``
(``r9_eco.rst``).

Runs L1 to L7 are trials of the detailed router on a 40 by 50 um
window of R11's global-route database, with scripts that were not
committed. Their pieces are those of the clock-layer check inside the
window (``clock_layer_trials.rst``).

The trial row of R12 built its tree without the raise step and with the
scan ports left out of the port clock step, on scripts that were not
committed, and its global route was stopped. Run R12 rebuilt from R11's
placed database in a build folder of its own, with the tree stage of
63acf6d, and its ECO ran on a1cb007, which differs from a8d77b4 only
in the hold-out of nets that stop the slew repair (``r12_route.rst``).

Runs T1 and T2 repaired copies of R11's global-route and routed
databases in sessions of their own, outside make, with the scripts of
their commits. T1's global route rows are the full stage from R11's
tree database (``slew_trials.rst``).

After R12's sign-off run, the layout figures script of 8693b38, which
adds the leakage of each corner, ran on R12's routed database and SPEF
outside ``tests/signoff.sh``. Its other lines equal those of the sign-off
run. ``ir_r12.rst`` traces R12's IR drop from the IR and power outputs of
the sign-off runs of R11 and R12, without a new analysis.

Run R13 is ``make signoff`` on a clean clone of 80cbcd5 with an empty
build folder. R13a was the same on 351fbd3 and was stopped in its
global route, once a trial global route of that tree had shown the
line buffer's root net still over the limit. The tree and global-route
trial rows of R13 ran on R12's placed database in a build folder of
their own, and R13 reproduced the second trial's figures at both
stages (``r13_route.rst``).

Run R14 built every stage in the build folder of the main checkout,
emptied first, with the stage inputs of 0cfc231: the RTL of f69cb16 and
the tree and ECO stages of 0cfc231. Synthesis, floorplan and placement
ran before 0cfc231 was committed, on the same files. R14a and R14b are
the tree stage with nets split where the largest driver could not hold
them, on scripts that were not committed, stopped during their
transition passes. Their commit column names the tree of their other
stages (``r14_route.rst``).

Run R15 built every stage in the build folder of the main checkout,
on the RTL of b0994d4 and the flow of 286e3d3. A first global route on
d618075 was stopped when the tree database read 84.5 ps on a clock net
that the tree stage had held within 36 ps. A second, on 293dfed, ran
the clock pass again inside the global-route session and stopped on
EST-0104 in its repair after routing. The tree stage's last step
(``flow/cts_clock.tcl``) then ran by hand on the database of its
second hold pass, whose scripts had not changed, on 1b13ebd, f908e98
and 286e3d3, and the stage stamp was renewed each time
(``r15_route.rst``).

Run R16 is ``make`` from an empty build folder on a machine with 47 GB
of memory, at ``FLOW_CORES=12``, on the RTL of b0994d4. Its stages up
to the global route ran on a933c97, whose inputs to them equal those of
ea403bd. M1 and M2 are trials of the detailed route on R16's
global-route database in build folders of their own, at 4 threads,
outside make, M1 with the flow of a933c97 and M2 with a fixed glibc
mmap threshold set by hand; both were stopped in pass 0, M1 by the
kernel. M3 is the detailed-route stage of e2ccbc7, stopped in its pass
1, and R16's detailed route and ECO repair are the stages of ea403bd.
Its ECO reroute runs by hand on the ECO's database, after
``flow/eco_access.tcl`` cleared the net of R15's DRT-1231 pin. A 24 GB
swap file was added during M3's pass 0, and the swap stayed empty
through R16's detailed route (``r16_route.rst``).

Run R10 rebuilt every stage of 69f9d84 from an empty build folder, and
its router counts, wire lengths and sign-off figures equal those of R5
and R8 (``r10_signoff.rst``).

The following table gives the function runs (``signoff run --only``).

=====  =======  ===============================  ====================================================  ========================
Run    Commit   Checks                           Result                                                Record
=====  =======  ===============================  ====================================================  ========================
F1     2c1d939  lock, design, bench              pass, bench_tile_cycles 1766.5                        ``f1_function.rst``
F2     c3242f8  bench, coverage, mutants         pass, 28 of 30 and 17 of 20 mutants, coverage 99.6%   ``f1_function.rst``
F3     cbd5193  lock, design, bench              pass, bench_tile_cycles 1766.5                        ``f1_function.rst``
C1     2b14d34  .ci/run on a clean clone         8 passed, 0 failed, 46 minutes                        ``p2_place.rst``
F4     db48349  lock, design, bench, coverage,   pass, 28 of 30 and 17 of 20 mutants, lines 99.6%,     ``f4_function.rst``
                mutants                          branches 99.1%, bench_tile_cycles 1766.5
C2     2fb40b3  .ci/run on a clean clone         9 passed, 0 failed, 42.6 minutes                      ``r1_route.rst``
C3     054b549  .ci/run on a clean clone         9 passed, 0 failed, 42.5 minutes                      ``r1_route.rst``
C4     59c9fc4  .ci/run on a clean clone         9 passed, 0 failed, about 50 minutes                  ``r2_route.rst``
C5     b870884  .ci/run on a clean clone         9 passed, 0 failed, about 50 minutes                  ``r2_route.rst``
C6     73bdcfb  .ci/run on a clean clone         9 passed, 0 failed, 56.5 minutes beside the router    ``r3_route.rst``
C7     c365f66  .ci/run on a clean clone         9 passed, 0 failed, 103.5 minutes beside the router   ``r4_route.rst``
C8     28c8b68  .ci/run on a clean clone         9 passed, 0 failed, 67.6 minutes beside sign-off      ``r4_route.rst``
C9     f0f3384  .ci/run on a clean clone         9 passed, 0 failed, 38.9 minutes                      ``r4_route.rst``
C10    5302d34  .ci/run on a clean clone         9 passed, 0 failed, 42.9 minutes beside R5            ``r5_route.rst``
C11    5099b85  .ci/run on a clean clone         9 passed, 0 failed, 39.2 minutes beside R5            ``r5_route.rst``
C12    deaecb9  .ci/run on a clean clone         9 passed, 0 failed, 37.6 minutes, partly beside R5    ``r5_route.rst``
C13    fa0f88e  .ci/run on a clean clone         9 passed, 0 failed, 39.7 minutes beside R6c           ``r6_eco.rst``
C14    5350a05  .ci/run on a clean clone         9 passed, 0 failed, 37.6 minutes beside R7 and R8     ``r6_eco.rst``
C15    2cede7c  .ci/run on a clean clone         9 passed, 0 failed, 64.8 minutes beside R8's reroute  ``r6_eco.rst``
C16    bccff51  .ci/run on a clean clone         9 passed, 0 failed, 40.2 minutes beside R9            ``r9_eco.rst``
C17    ffa6c1a  .ci/run on a clean clone         9 passed, 0 failed, 33.0 minutes                      ``r9_eco.rst``
C18    e6e0b17  .ci/run on a clean clone         9 passed, 0 failed, 16.7 minutes                      ``r11_route.rst``
C19    e3701d2  .ci/run on a clean clone         9 passed, 0 failed, 19.7 minutes                      ``r11_route.rst``
C20    7c6558c  .ci/run on a clean clone         9 passed, 0 failed, 18.3 minutes                      ``r11_route.rst``
C21    570c874  .ci/run on a clean clone         9 passed, 0 failed, 22.7 minutes                      ``r12_route.rst``
C22    e4e1767  .ci/run on a clean clone         9 passed, 0 failed, 17.1 minutes                      ``r12_route.rst``
C23    bf5f6bd  .ci/run on a clean clone         9 passed, 0 failed, 18.9 minutes                      ``r13_route.rst``
C24    bd0b739  .ci/run on a clean clone         9 passed, 0 failed, 21.2 minutes                      ``r13_route.rst``
C25    c846a88  .ci/run on a clean clone         9 passed, 0 failed, 15.0 minutes                      ``r13_route.rst``
C26    0cfc231  .ci/run on a clean clone         9 passed, 0 failed, 37.0 minutes beside R14           ``r14_route.rst``
C27    821db1c  .ci/run on a clean clone         9 passed, 0 failed, 40.2 minutes beside R15           ``r15_route.rst``
C28    f5f18fd  .ci/run on a clean clone         9 passed, 0 failed, 39.4 minutes beside R15           ``r15_route.rst``
C29    e855dd9  .ci/run on a clean clone         9 passed, 0 failed, 37.9 minutes beside an ECO trial  ``r15_route.rst``
C30    ea403bd  .ci/run on a clean clone         9 passed, 0 failed, 25.6 minutes beside R16's ECO     ``r16_route.rst``
C31    5b68049  .ci/run on a clean clone         9 passed, 0 failed, 19.5 minutes beside R17's route   ``r17_route.rst``
C32    2afad96  .ci/run on a clean clone         9 passed, 0 failed, 22.7 minutes                      ``r17_route.rst``
F5     8828e95  lock, design, bench, coverage,   pass, 28 of 30 and 17 of 20 mutants, lines 99.6%,     ``f5_function.rst``
                mutants                          branches 99.5%, bench_tile_cycles 1766.5
F6     446c12b  lock, design, bench, coverage,   pass, 28 of 30 and 17 of 20 mutants, lines 99.6%,     ``r14_route.rst``
                mutants                          branches 99.6%, bench_tile_cycles 1766.5
=====  =======  ===============================  ====================================================  ========================
