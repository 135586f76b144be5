===========================================================
Helmond-OFE optical-flow engine: release notes, release 1.0
===========================================================

.. sectnum::

Design
======

Release 1.0 hands the hard block ``ofe`` to chip integration: the routed
block, its GDS and the hand-off views of ``make views``, with the
integration notes. The block is one flat ASAP7 block, in R12 of 151,135
standard cells and 13 SRAM macros on a die of 296.03 x 228.69 um, and
the chip holds two copies of it.

The block is not signed off, and no ``signoff run --release`` has passed.
Release 1.0 has therefore not been made. These notes give the state that
it would be made from, which is the routed block of run R12. Every figure
below names R12, so that a later run can replace it row by row.

Commits
=======

Run R12 rebuilt the block from R11's placed database in a build folder of
its own, with the clock tree stage of 63acf6d and the ECO of a1cb007. The
sign-off command then ran on the tree of 570c874, which commits R12's
views. The following table gives the commits that R12's block rests on.

==============================  =======  ==========================================
Part                            Commit   Note
==============================  =======  ==========================================
RTL                             db48349  frozen, built by every run from R1 on
placement                       c28d087  R11's placed database, reused by R12
clock tree to detailed route    63acf6d  R12's tree, global and detailed route
ECO                             a1cb007  R12's repair and reroute
views and sign-off run          570c874  views of R12, sign-off command on R12
==============================  =======  ==========================================

R12 was not one ``make signoff`` from an empty build folder, and no such
rebuild of 570c874 has been run. Commits after 570c874 change the
global-route stage (e4e1767, its second transition repair), so
``make signoff`` from a later commit redoes R12 from global route on and
gives a different block. The release is to be taken from the commit whose
``make signoff`` wrote the released GDS.

Sign-off state
==============

The sign-off command ran on R12's GDS at 12 threads in 27 minutes and
ended ``SIGNOFF FAIL`` with 27 checks passed. The following table gives
its checks.

========================================================  ============  ==========================================
Checks                                                    Result (R12)  Note
========================================================  ============  ==========================================
lock, design, bench, coverage, mutants, gatesim           pass
size, equiv, rtl, structure, crossings                    pass          equivalence compared with ``scan_en`` at 0
placement, macros, grid, routing, power, ir               pass          power and IR drop are estimates
drc, lvs                                                  pass          DRC on 138 of 690 windows
corners, parasitics, slack, sdc, constrained, exceptions  pass
rebuilt, goals                                            pass          committed views equal the rebuilt ones
clocks                                                    fail          a pending row with nothing under it
electrical                                                open          transition, on the pending list
frozen, antenna, levels, faults, record                   n/a           see below
========================================================  ============  ==========================================

The clock check failed only on its pending row of port skew, since R12 met
port skew. The row was removed after the run, and the command has not been
run on the list that remains. By R12's items that list would give
``SIGNOFF OPEN``. The checks without a verdict had nothing to judge. The
configuration freezes nothing, the kit has no antenna rules, the block
holds no hardened block, the faults are planted only at a release, and
``--record`` wrote the figures instead of comparing them.

The project's own checks ran beside the command on R12. The scan shift
simulation passed on all eight chains, the four-state reset run and the
layout figures passed, and the clock-layer check failed.

The following table gives R12's main figures against the specification.

============================  ======================  ======================================
Figure                        Specification           R12
============================  ======================  ======================================
setup at SS, aged, with OCV   met at 909 ps           +6.6 ps, mode func
hold at SS and FF             met                     +27.1 ps at SS, +9.0 ps at FF
tile period                   2,048 cycles or fewer   1,766.5 cycles
data transition               75 ps on data nets      48 pins over at SS, 4 at TT and FF
clock transition              45 ps on clock nets     5 pins over at TT, worst 46.1 ps
clock trunks on M5 to M7      every trunk net         2,660 pieces below M5 (fails)
SLVT share                    32% at most             8.90%
static IR drop (estimate)     2% a rail               1.19% ``VDD``, 1.52% ``VSS``
power at TT (estimate)        none                    137.3 mW at the workload
coverage                      90% lines, branches     99.6% lines, 99.5% branches
mutants caught                85% and 70%             28 of 30, 17 of 20
============================  ======================  ======================================

Open items
==========

Each miss of R12 stands in ``signoff/pending`` with its figure. The
following table gives them with their reasons.

==========================  ======================================  ==========================================================
Pending row                 Figure (R12)                            Reason
==========================  ======================================  ==========================================================
``ofe:electrical:slew/*``   data transition, 48 pins over 75 ps     At TT and FF only clock pins: the SRAM clock pins of
                            at SS, 4 at TT and FF, worst 93.1 ps    ``u_grad`` and ``u_ref_census_0``, whose transition the
                            at the clock pin of ``u_grad``          wire sets (a BUFx24 driver still gave 87 ps), and two
                                                                    loads of the refinement line buffer's root clock net.
                                                                    At SS also 41 data pins up to 84.4 ps, mostly in the warp
                                                                    unit, that the ECO's reroute brought back over.
``ofe:clocks:slew/*``       clock transition, 5 of 22,929 clock     Worst at ``u_refine/g_fetch_cur[0].row[9]``. The cause
                            pins over 45 ps at TT, worst 46.1 ps    was not traced on R12.
``clock_layers``            2,660 trunk wire pieces below M5        The router drops from M5 at the first M4 track of each
                            outside pin access on 982 trunk nets    pin's routing cell, with or without other nets (runs L1
                                                                    and L2). A trunk pass of its own with M2 to M4 kept out
                                                                    cut the pieces by 62% on a window (L6 and L7) and has not
                                                                    run on the whole block.
==========================  ======================================  ==========================================================

The global-route stage's second repair took every data pin under 75 ps
on R11's databases (runs T1 and T2) and has not run in a rebuild. The
SRAM clock pins need a buffer near the macro pin or a shorter net from
the tree. The clock tree also misses the block plan's 30 ps of skew and
about 300 ps of insertion (63.0 ps and 431.2 ps at SS in R12), which is
no pending row because the sign-off command does not judge it.

Figures that rest on the SRAMs' typical-only views are estimates: SRAM
timing at every corner, the SRAM clock arrivals, the power and the IR
drop. The SRAMs have no layout, so the GDS holds them as empty cells.

Rebuilding
==========

The block builds from a clean checkout with the installed tools that the
README lists, into ``build/``. ``make signoff`` rebuilds every stage whose
inputs changed up to the GDS, writes the views, then runs the sign-off
command and the project's own checks (``tests/signoff.sh``). It takes
hours. ``SIGNOFF_THREADS`` sets the command's cores, and
``SIGNOFF_ARGS`` passes options to it, for example ``--record`` to renew
``runs/signoff.csv`` or ``--release``.

Detailed routing peaked at 47.0 GB in R12 and at 47.8 GB in R2, so
``make route`` stops unless memory and swap together reach 64 GB. On a
machine with 47 GB of memory, a swap file of at least 17 GB must be
enabled before the run. R12 held up to 19 GB in swap.

``make views`` writes the hand-off views of the routed block to
``build/views``, each Liberty model in a session of its own. The
following table lists the views.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``ofe.gds``            the routed block, SRAM macros as empty cells
``ofe.lef``            LEF abstract, pins and blockages
``ofe_SS.lib``         Liberty model at SS, mode func, with the aging derate
``ofe_TT.lib``         Liberty model at TT, mode func
``ofe_FF.lib``         Liberty model at FF, mode func
``ofe.v``              netlist without supply pins
``ofe.pg.v``           netlist with supply pins
``ofe.spef``           extracted parasitics of the routed block
``ofe_func.sdc``       mode func, port delays resolved, slow corner's derates
``ofe_shift.sdc``      mode shift, port delays resolved, slow corner's derates
=====================  ==========================================================

The LEF abstract and the three Liberty models are also committed in
``views/``. After a change to the routed block they are copied from
``build/views`` and committed with it, because the sign-off command's
``rebuilt`` check compares the committed views with the ones just built.

Checksums
=========

The following table gives the SHA-256 checksums of R12's views as
committed in 570c874 and of R12's GDS (``build/flow/results/6_final.gds``).
R12's sign-off run recorded the same checksums for its inputs.

=================  ================================================================
File               SHA-256 (R12)
=================  ================================================================
``ofe.lef``        178b2703d1250759641f3e2c22cc15f220a1f4fff98f4575e646a408270fbba4
``ofe_SS.lib``     661ce866a97246a11b2aed4df64fd79d67d8df26d5feadb02bbe9491265f9b13
``ofe_TT.lib``     492090ddd375351e5600148d87a8953b0eeec1bebfbb99d3fbf9e36dc550e5a8
``ofe_FF.lib``     9f47e3641464e3ed1e2bf23b77db50bafe498989cbc479c58f3e2329399fc62f
GDS                190547fa2368abe4c938f5fe87575f6357156771493e0a09613b43b0ecd78d93
=================  ================================================================

Release run
===========

A release is made by ``signoff run signoff/ofe.toml --release`` on the
released GDS, and the project's own checks must pass beside it. The run
differs from a sign-off run in the following ways:

* an item that fails is a failure even where ``signoff/pending`` lists
  it, so the verdict must be ``SIGNOFF PASS`` with no pending row of the
  command left,
* the six faults of the project's own checks in ``signoff/ofe.toml`` are
  planted, each in a copy of the project and its build, and each must
  make its check fail with its stated message where the check passes
  without it, a crash being no catch,
* the record check holds the run's main figures within 2% of
  ``runs/signoff.csv`` (a slack within 2% of the period), so the table
  must first be recorded from the same block and committed.

The clock-layer fault can be judged only once the clock-layer check
passes on the routed block, and the scan-shift fault has been seen to
fail on the placed netlist only. Before a release run can pass, the two
transition items and the clock layers must therefore be met and their
rows removed.
