===================================================
R16: rebuild on a 47 GB machine, router on jemalloc
===================================================

.. sectnum::

Run
===

Run R16 is ``make`` from an empty build folder on a machine with 47 GB
of memory and, at its start, no swap, at ``FLOW_CORES=12`` on the RTL of
b0994d4. The stages up to the global route ran on a933c97, whose inputs
to them equal those of ea403bd, and the detailed route and the ECO on
ea403bd. On a933c97, ``make signoff`` stopped at the detailed route's
memory check on such machines::

    flow: inputs of drt changed
    flow: detailed routing needs 64 GB of memory and swap, this machine has 47 GB
    make: *** [flow/flow.mk:151: build/flow/results/5_2_drt.odb] Error 1

Timing from the flow's own sessions is at SS for setup and FF for hold,
and SRAM timing rests on the macros' typical-only views and is an
estimate.

Synthesis to global route
=========================

Every stage up to the global route gave R15's figures, since its inputs
are R15's: the tree stage's rounds, 7,666, 11 and 572 hold buffers in
its three steps, and a global route with no overflow on 1,223,440 um of
wire::

    Clock slew round 1: 96 nets over 36.0 ps, worst 83.3 ps, 96 drivers resized, 0 copied
    Timing after clock_tree_clock: setup WNS -11.1 ps, TNS -31.4 ps, hold WNS 0.0 ps
    Timing after global_route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

Synthesis took 4 min, global placement 11 min, the tree stage's first
step 20 min and the global route with its repairs 29 min.

Router memory
=============

In the router's public source, a pass builds a worker for each clip of
the die, in four checkerboard groups, and routes each group in batches
of up to 1,024 workers, each of which is kept until its batch ends. The
memory lines below follow that pattern, since the process grows by 30
to 40 GB during a full batch. The following table
gives the router's own memory lines in pass 0 of four runs on R16's
global-route database, with the same settings, in GB of 1,024 MB as the
flow's memory check counts them.

=====  =======  =================  =====  =====  =====  =====================
Run    Threads  Allocator          10%    30%    90%    Peak
=====  =======  =================  =====  =====  =====  =====================
M1     4        glibc              14.3   n/a    n/a    26.2, stopped
M2     4        glibc, fixed mmap  14.1   30.3   n/a    33, stopped
                threshold
M3     12       glibc, fixed mmap  15.9   31.6   42.8   45.9, 46.2 in pass 1
                threshold
R16    12       jemalloc           14.9   10.6   30.8   43.5, 43.8 in pass 1
=====  =======  =================  =====  =====  =====  =====================

M1 and M2 ran side by side, and the kernel stopped M1 when the two
filled the machine. M2, with ``glibc.malloc.mmap_threshold=131072``,
stayed at 30 GB through 30% and was stopped. M3 is the detailed-route
stage of e2ccbc7, which sets that threshold. It grew from batch to
batch and went on growing in pass 1, where it put 1 GB into a swap file
that had been added during its pass 0, and it was stopped. R16's
detailed route is the stage of ea403bd, which preloads jemalloc. Its
memory fell back to about 4 GB after each batch, and pass 0 took
27 min 16 s against M3's 37 min 20 s, with the same 35,128 violations
as R15 and M3. Its peak is that of one full batch, so it follows the
batch size rather than the thread count.

Detailed route
==============

The stage ran to its own end in 1 h 39 min (R15: 3 h 00 min, in swap),
with a peak of 43.8 GB and the swap file unused. Every pass gave R15's
violation count and the same wire length::

    [INFO DRT-0199]   Number of violations = 35128.
    [INFO DRT-0199]   Number of violations = 3709.
    [INFO DRT-0199]   Number of violations = 2196.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 976707 um.
    Elapsed time: 1:39:18[h:]min:sec. CPU time: user 64832.92 sys 2228.25 (1125%). Peak memory: 45902236KB.

The stage's memory check stops the flow where memory and swap
together are under 45 GB, or where the jemalloc library is missing. It
was seen to fail with ``FLOW_ROUTER_GB=100`` and with a path that does
not exist, in a make target of its own::

    flow: detailed routing needs 100 GB of memory and swap, this machine has 71 GB
    flow: /nonexistent/libjemalloc.so.2 not found (Debian package libjemalloc2)

ECO
===

The ECO stage of ea403bd ran on the routed block. Its extraction and
repair gave R15's figures line for line, with the same 342 cells added
or resized and 796 nets handed to the reroute::

    ECO extracted: setup WNS 4.5 ps (SS), TNS 0.0 ps, hold WNS 12.2 ps (SS) 0.8 ps (FF), 0 setup and 0 hold endpoints, 50 slew and 0 capacitance violations
    ECO clock round 1: 7 nets over 44.0 ps, worst 56.7 ps, 5 drivers resized, 2 repeaters
    ECO clock round 6: 0 nets over 44.0 ps, worst 43.6 ps, 0 drivers resized, 0 repeaters
    ECO setup: setup WNS 0.0 ps (SS), TNS 0.0 ps, hold WNS 26.4 ps (SS) -13.1 ps (FF), 0 setup and 219 hold endpoints, 0 slew and 0 capacitance violations
    ECO repaired: setup WNS 0.0 ps (SS), TNS 0.0 ps, hold WNS 26.4 ps (SS) 0.0 ps (FF), 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO cells added or resized: 342, held in place: 150227
    ECO nets to route: 796

Every step so far gave R15's figures, so the reroute would most likely
stop in its third pass on R15's pin without an access point
(``u_census/line[1885]$_DFF_P_/D``) after about an hour, and start
again from its first pass. To save that hour, make's reroute was
stopped in its pin access, ``flow/eco_access.tcl`` cleared that pin's
net on the ECO's database, reading R15's DRT-1231 line from a file of
its own, and the reroute step ran by hand (``make flow-orfs``) with the
stage's jemalloc setting, on 797 nets. The rest of R16 therefore goes
on outside make's ECO recipe, and the recipe's retry has not run.

The reroute ended with no violation after six passes, in 55 min at a
peak of 43.5 GB, on 977,020 um of wire. Its pass 2 did not stop, so the
cleared net routed. The ECO session's own timing on the extracted wires
left 9 hold endpoints at FF, 4.1 ps short, and 5 pins over their
transition limit::

    [INFO DRT-0199]   Number of violations = 1260.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO routed: setup WNS 4.5 ps (SS), TNS 0.0 ps, hold WNS 26.3 ps (SS) -4.1 ps (FF), 0 setup and 9 hold endpoints, 5 slew and 0 capacitance violations

Final stage and sign-off
========================

The reroute's database was copied to ``5_2_route.odb``, and ``make
views`` in a clean clone of the main checkout, with the build folder
linked, ran the final stage and wrote the views. Commit 7addf89 commits
them, and ``make signoff FLOW_CORES=12 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in that clone rebuilt no stage and ran the
command (25 min) beside the project's own checks::

    SIGNOFF FAIL ofe (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record
    fail slew/shift/SS: 5 pins over; worst u_refine/u_warp/wire95304/A 0.09854 ns (at most 0.075), u_refine/u_warp/hold92683/A 0.09653 ns (at most 0.075)
    fail slew/func/SS: 5 pins over; worst u_refine/u_warp/wire95304/A 0.09854 ns (at most 0.075), u_refine/u_warp/hold92683/A 0.09653 ns (at most 0.075) [open: ...]

    FAIL  clock_layers (7 s)      fail: 3243 trunk wire pieces lie outside M5 to M7 beyond pin access
    FAIL  clock_slew (84 s)       3 clock pins over 45.0 ps at SS, worst 49.6 ps
    PASS  figures (485 s)
    PASS  scan_shift (492 s)
    PASS  xprop (1 s)

Data transition fails in mode shift on the same five pins as in mode
func, which alone had a pending row, so commit cdda6c0 adds the row for
mode shift. The following table compares the sign-off figures with
R13's.

=============================  ==================  ==================
Figure                         R13                 R16
=============================  ==================  ==================
setup, func SS                 +10.7 ps            +1.3 ps
hold, SS, TT, FF               +21.9, +16.6, +8.1  +23.3, +16.7, +4.8
pins over 75 ps, SS, TT, FF    2, 0, 0             5, 0, 0
clock pins over 45 ps, SS      not measured        3 (49.6 ps)
power at TT                    137.6 mW            141.9 mW
standard cells                 149,989             150,569
hold buffers                   9,159               8,166
skew at SS (registers)         71.5 ps             137.9 ps
mean insertion at SS           431.7 ps            438.9 ps
port registers at SS           -8.0 / +15.3 ps     -22.8 / +35.3 ps
SLVT share                     9.09%               10.89%
trunk pieces below M5          2,697               3,243
=============================  ==================  ==================

The skew at SS nearly doubled against R13. The tree stage's cuts and
the ECO's repeaters are the changes in between, and the cause has not
been traced. The IR drop of this run was not read before the second
run below emptied the command's output folder.

The same command on cdda6c0, with the row for mode shift and R16's
``runs/signoff.csv``, in the same clone and build folder, rebuilt no
stage and ran in 34 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

Its static IR drop is 0.90% on VDD and 0.94% on VSS at 141.9 mW, an
estimate, since the SRAM power is the specification's figure.

CI run C30 on ea403bd passed every step (9 passed, 25.6 min), beside
the ECO.

Not done
========

``make signoff`` has not run to its end on this flow in one piece,
since the ECO's reroute ran by hand, and the ECO recipe's retry after
DRT-1231 has not run. The lock check is not applicable in a clone that
has no locked limits beside it.
