=============================================
R2: second pass, placement to detailed route
=============================================

Run
===

R2 rebuilt the block from an empty build folder. Synthesis and
placement ran on commit 59c9fc4, the clock tree on ba129da, its second
hold pass and global route on c996bd1, and detailed routing, started by
``make signoff``, on f479f5e's settings (cbd3bf8 changed only
``tests/signoff.sh``, which the run did not reach). The RTL is the
frozen RTL of db48349. Each stage ran through its own make target
(``make synth``, ``make place``, ``make cts``, ``make global-route``,
``make signoff``) at 8 threads, except the second hold pass, which was
run on the tree's database by ``make flow-orfs`` at 4 threads with the
recipe's own script and then copied over it, as the recipe does.
Timing up to global route comes from the flow's own sessions, with
placement or global-route parasitics, at SS for setup and FF for hold.
SRAM timing rests on the macros' typical-only views and is an estimate.

Changes from R1
===============

The following table gives what R1 showed and what R2 changed.

===============================================  ===============================================
Seen in R1                                       Change in R2
===============================================  ===============================================
Cost array packed into the south of bands B      Target density 0.62 to 0.50 (``flow/place.mk``)
and C, overflow and detours there
``SET_RC_TCL`` never read by this flow, so the   ``LAYER_PARASITICS_FILE`` names
tree used 51 ohm/um clock wires and M8/M9 had    ``flow/set_rc.tcl``, loaded at every stage
no resistance
Stream input registers clocked up to 66 ps       ``flow/port_clocks.tcl`` delays early port flops
before the mean arrival                          after the tree (38 BUFx2 in three rounds)
Hold repair left misses at SRAM inputs           ``flow/cts_hold.tcl``: a second hold pass with
                                                 the HB delay cells
Router at 46 of 47 GB in its first iteration     8 threads, first iteration only
===============================================  ===============================================

Placement
=========

Synthesis gave the same netlist as S3 (119,226 cells). Global placement
spread the cells over nearly the whole core, raising its target to 0.55
in its routability rounds. The cost array now fills the south of bands
B and C and part of the north-east of band C::

    Timing after global_place: setup WNS -37.5 ps, TNS -8141.4 ps, hold WNS -17.6 ps
    Timing after detail_place: setup WNS -30.0 ps, TNS -33.2 ps, hold WNS -17.7 ps

R1 had -35.4 ps and -149.6 ps after detailed placement. Part of the
refinement unit was placed in the north-east corner of band C, away
from its memories in the west.

Clock tree
==========

The tree took 66 s. The port-register step then moved the 491 flops on
port paths to within 15 ps of the mean at SS::

    Port clock round 1: earliest register 49.7 ps before the mean, 22 clock nets to delay
    Port clock round 2: earliest register 29.8 ps before the mean, 16 clock nets to delay
    Port clock round 3: earliest register 14.3 ps before the mean, 0 clock nets to delay
    Timing after clock_tree_before_repair: setup WNS -38.5 ps, TNS -1079.3 ps, hold WNS -165.6 ps
    [INFO RSZ-0032] Inserted 14888 hold buffers.
    Timing after clock_tree: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS -148.4 ps

The stage's repair visits each of its 12,211 hold endpoints once, and a
BUFx2 adds about 20 ps, so 2,572 endpoints stayed short: 2,150 scan
hops (SI pins, worst -113 ps), 251 SRAM write-data pins (-92 ps), 166
data pins and 5 scan inputs from their ports. The second pass
(``flow/cts_hold.tcl``, with the HB delay cells) closed them::

    [INFO RSZ-0032] Inserted 5004 hold buffers.
    Timing after clock_tree_hold: setup WNS -0.4 ps, TNS -0.7 ps, hold WNS 0.0 ps

The following table gives the clock arrival at the register and SRAM
clock pins (``flow/figures.py`` on the tree's database before the hold
pass, placement parasitics). The tree is deeper than R1's, with a chain
of five delay buffers ahead of the ungated registers.

======  ==========  =====  ========  =========  ========  =========
Corner  Sinks       Pins   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
======  ==========  =====  ========  =========  ========  =========
SS      register    22891  408.4     485.0      587.5     179.1
SS      SRAM        13     452.2     499.8      554.4     102.3
SS      reg_clk     38     83.8      84.3       84.8      1.0
FF      register    22891  252.1     295.6      359.2     107.0
FF      SRAM        13     284.0     316.5      346.0     61.9
======  ==========  =====  ========  =========  ========  =========

The output handshakes, gated by the core reset, met setup on the tree
target's database after both hold passes (SS, placement parasitics,
read in a separate session with the flow's constraints):
``s_axis_tready`` by 13.6 ps and ``m_axis_tvalid`` by 41.6 ps, both
from ``u_core_rst_sync/q``.

The database then held 160,643 standard cells, of which 13,150 were
SLVT before the hold pass (8.4%), and the cells filled 45.9% of the core
outside the macros (60.8% with the macros).

Global route
============

A global route of the tree's database before the hold pass was stopped
when that pass was written. The kept one converged without overflow::

    congestion-5.rpt   1,031 overflows
    congestion-10.rpt    328
    congestion-15.rpt     25
    Total          9125437       1956089           21.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1380021 um
    Timing after global_route: setup WNS -899.4 ps, TNS -27416.7 ps, hold WNS -108.2 ps

As in R1, the setup misses come from detours. The worst runs through
``u_cost_array/net71066``, whose pins lie 53 um apart on both sides of
the ref census column C4/C5 at y = 35 um, but whose route guides hold
403 pieces (258 on M2, 125 on M3, one on M5). Its guides leave the
south of band B westwards, climb to the mid-height channel, run east
along it to the east edge and come back south and west to the driver,
instead of crossing the column on M6. Its driver sees 95 fF and 2.6 ns
of transition. The picture of the placed tree shows why such nets
exist: the cost array fills the south of band B as well as band C, on
both sides of the column, where the plan puts it in band C alone.
Repair on global-route parasitics is still skipped.

The clock nets' guides were counted on the global-route database with a
short odb script in a scratch session. The 577 nets above the leaf level
run on M5 (7,473 guides), M6 (2,729) and M7 (31). Their guides on M1 to
M4 (2,692 to 2,697 a layer) match their 2,730 pins, so they are the via
stacks down to the buffer pins. The 2,281 leaf nets run mostly on M1 to
M3. The routed wires have not been counted, since no routed database
exists.

Detailed routing
================

The first try (8 threads, first iteration only) was stopped at 20% of
its first iteration, when its memory had grown to 31 GB and the machine
had 11 GB left::

    Completing 10% with 0 violations.
    elapsed time = 00:03:40, memory = 15609.71 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:10:08, memory = 30771.97 (MB).

R1's router had grown the same way (36 GB at 30% and 46 GB at 80%, at
12 threads), so the router's memory follows the work done rather than
its thread count. The second try, with the same settings, ran with a
64 GB swap file on the machine::

    Completing 30% with 13909 violations.
    elapsed time = 00:15:11, memory = 36039.40 (MB).
    Completing 50% with 25826 violations.
    elapsed time = 00:33:06, memory = 39519.09 (MB).
    Completing 70% with 25881 violations.
    elapsed time = 00:58:14, memory = 40359.94 (MB).
    Completing 100% with 46738 violations.
    elapsed time = 01:38:00, memory = 46159.14 (MB).
    [INFO DRT-0199]   Number of violations = 61390.
    [INFO DRT-0267] cpu time = 12:36:40, elapsed time = 01:38:13, memory = 46106.29 (MB), peak = 47805.25 (MB)
    Total wire length = 1109875 um.
    Total number of vias = 1577165.

The following table gives the violations left by the first iteration,
by kind.

==================  ========  ====================================
Kind                Count     Where most are
==================  ========  ====================================
Rect only           16,117    M5 (15,099)
End-of-line keep    14,353    M2 (11,202)
Recheck             14,652    M2 (7,826), M3 (4,725)
Short               6,341     M2 (3,546)
Metal spacing       6,057     M3 (2,228), M5 (1,740)
End of line         2,678     M2 (1,932)
Cut spacing         1,156     V4 (710)
Non-sufficient      36        M6 (31)
==================  ========  ====================================

The end iteration of 1 runs iterations 0 and 1, not the first alone as
the settings' comment had said. The second iteration was stopped
unfinished, so no routed database, fill, GDS or sign-off verdict exists
for R2. The rect-only markers on M5 have not been traced yet; M5 carries
the clock nets with their double-width rule and the power stripes.
``make route`` now stops on a machine with less than 64 GB of memory
and swap together. Its test was seen failing when only the machine's
47 GB of memory were counted.

CI
==

C4 is ``.ci/run`` on a clean clone of 59c9fc4 (the placement density and
the settings split) with the locked files beside it, run beside this
run's synthesis and placement: 9 passed, 0 failed, in about 50 minutes
(global placement with synthesis 39 minutes, bench with coverage and
mutants 6 minutes, ``signoff run --early`` 4 minutes). C5 repeats it on
b870884, the last commit that changes a file CI reads (the clock tree
recipe and the memory check of ``make route``): 9 passed, 0 failed, in
about 50 minutes (global placement with synthesis 39 minutes).

Not reached
===========

Iteration 1 of the router, antennas after routing, fill, the GDS, the
sign-off command and the project's layout checks on the final database
(scan shift, clock-layer and Vt report, layout figures) did not run to
their end. The review runs DR-8, DR-10 and DR-12 on the layout wait for
them. The next pass has three causes to work on before routing again:
the cost array on both sides of column C4/C5, the rect-only markers on
M5, and the tree's insertion delay and skew (485 ps and 179 ps at SS).

