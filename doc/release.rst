===========================================================
Helmond-OFE optical-flow engine: release notes, release 1.0
===========================================================

.. sectnum::

Design
======

Release 1.0 hands the hard block ``ofe`` to chip integration: the routed
block, its GDS and the hand-off views of ``make views``, with the
integration notes. The block is one flat ASAP7 block, in R13 of 149,989
standard cells and 13 SRAM macros on a die of 296.03 x 228.69 um, and
the chip holds two copies of it.

The release candidate is the routed block of run R13. The block is not
signed off, and ``signoff run --release`` was not run, because items are
still open (section Open items). Release 1.0 has therefore not been made.
Every figure below names R13, so that a later run can replace it row by
row.

R13 is built from the RTL of db48349, whose input port gives a tile the
LAMBDA and ALPHA2 that stand when its header leaves the input buffer,
not at the header's transfer, and whose register port can make accesses
with the idle bus after a port reset that falls during an access. Both
break the interface specification. Commit f69cb16 mends them, and its
layout has not been completed, so R13 must not be released.

Commits
=======

Run R13 is ``make signoff`` on a clean clone of 80cbcd5 with an empty
build folder, so every stage from synthesis to the GDS ran on that one
commit. Commit bd0b739 commits R13's LEF and Liberty and removes the
pending rows that R13 had met. The sign-off command then ran a second
time on bd0b739, on the same database in the same build folder (R13,
sign-off on bd0b739). The following table gives the commits that R13's
block rests on.

==============================  =======  ==========================================
Part                            Commit   Note
==============================  =======  ==========================================
RTL                             db48349  frozen, built by every run from R1 on
synthesis to GDS                80cbcd5  R13, ``make signoff`` from an empty folder
views and pending list          bd0b739  views of R13, second sign-off run
==============================  =======  ==========================================

The commits between 80cbcd5 and bd0b739 change only records, documents,
the pending list, the recorded figures and the committed views, so
``make signoff`` on bd0b739 rebuilds the same block. The release is to
be taken from the commit whose ``make signoff`` wrote the released GDS.

Sign-off state
==============

The second sign-off run of R13 took 27 minutes for the command, and its
verdict read as follows::

    SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

The first run, on 80cbcd5, ended ``SIGNOFF FAIL`` with 25 checks passed.
It failed on a pending row of clock transition with nothing left under
it, and its rebuilt check stayed open because the committed views were
still R12's. Commit bd0b739 answers both. The figures that both runs
report are equal. The following table gives the checks of the second
run.

========================================================  ============  ==========================================
Checks                                                    Result (R13)  Note
========================================================  ============  ==========================================
design, bench, coverage, mutants, gatesim                 pass
size, equiv, rtl, structure, crossings                    pass          equivalence compared with ``scan_en`` at 0
placement, macros, grid, routing, power, ir               pass          power and IR drop are estimates
drc, lvs                                                  pass          DRC on 138 of 690 windows
corners, parasitics, slack, sdc, constrained, exceptions  pass
clocks                                                    pass          no clock pin over 45 ps at TT, port skew met
rebuilt, goals, record                                    pass          committed views equal the rebuilt ones
electrical                                                open          data transition, on the pending list
lock, frozen, antenna, levels, faults                     n/a           see below
========================================================  ============  ==========================================

The checks without a verdict had nothing to judge. The lock check found
no locked limits beside the checkout that it ran in, the configuration
freezes nothing, the kit has no antenna rules, the block holds no
hardened block, and the faults are planted only at a release. The
record check held the run's figures to ``runs/signoff.csv``, which R13's
first run had recorded.

The project's own checks ran beside the command in both runs. The scan
shift simulation passed on all eight chains, the four-state reset run
and the layout figures passed, and the clock-layer check failed.

The following table gives R13's main figures against the specification.

============================  ======================  ======================================
Figure                        Specification           R13
============================  ======================  ======================================
setup at SS, aged, with OCV   met at 909 ps           +10.7 ps, mode func
hold at SS and FF             met                     +21.9 ps at SS, +8.1 ps at FF
tile period                   2,048 cycles or fewer   1,766.5 cycles
data transition               75 ps on data nets      2 pins over at SS, none at TT and FF
clock transition              45 ps on clock nets     none over at TT (38.9 ps), SS not measured
clock trunks on M5 to M7      every trunk net         2,697 pieces below M5 (fails)
SLVT share                    32% at most             9.09%
static IR drop (estimate)     2% a rail               1.17% ``VDD``, 1.48% ``VSS``
power at TT (estimate)        none                    137.6 mW at the workload
coverage                      90% lines, branches     99.6% lines, 99.5% branches
mutants caught                85% and 70%             28 of 30, 17 of 20
============================  ======================  ======================================

Open items
==========

Each miss of R13 stands in ``signoff/pending`` with its figure. The
following table gives them with their reasons.

================================  ======================================  ==========================================================
Pending row                       Figure (R13)                            Reason
================================  ======================================  ==========================================================
``ofe:electrical:slew/func/SS``  data transition, 2 pins over 75 ps at   Both pins are in the warp unit:
                                  SS, none at TT and FF, worst 81.1 ps    ``u_refine/u_warp/hold87357/A`` (81.1 ps) and
                                                                          ``u_refine/u_warp/wire96563/Y`` (79.2 ps). The ECO had
                                                                          repaired them on the extracted wires, and its reroute of
                                                                          72 nets brought them back over. Three rebuilds (R11, R12
                                                                          and R13) attacked this item at different causes.
``clock_layers``                  2,697 trunk wire pieces below M5        The router drops from M5 at the first M4 track of each
                                  outside pin access on 1,052 trunk       pin's routing cell, with or without other nets (runs L1
                                  nets                                    and L2). A trunk pass of its own with M2 to M4 kept out
                                                                          cut the pieces by 62% on a window (L6 and L7) and has not
                                                                          run on the whole block.
``clock_slew``                    clock transition at SS, not measured    The installed OpenSTA does not apply the SDC's
                                  on the routed block (tree stage: 118    clock-path limit, and the command checks the clock limit
                                  pins over 45 ps, worst 76.3 ps)         at TT only. ``flow/clock_slew.py`` measures it at SS.
================================  ======================================  ==========================================================

The clock tree also misses the block plan's 30 ps of skew and about
300 ps of insertion (71.5 ps and 431.7 ps at SS in R13), which is no
pending row because the sign-off command does not judge it. Hold at FF
is thin, +8.1 ps on the sign-off command's extraction.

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

The detailed router and the ECO's reroute run on jemalloc (Debian's
``libjemalloc2``), which returns the memory of each batch of workers
when the batch ends. R16's detailed route peaked at 43.8 GB at 12
threads, so ``make detail-route`` and ``make eco`` stop unless
memory and swap together reach 45 GB.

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

The following table gives the SHA-256 checksums of R13's views as
committed in bd0b739 and of R13's GDS (``build/flow/results/6_final.gds``).
The second sign-off run of R13 recorded the same checksums for its
inputs.

=================  ================================================================
File               SHA-256 (R13)
=================  ================================================================
``ofe.lef``        97af50814121a939c6e1512beb473455a2432854143bbfa01a1dec99e4909235
``ofe_SS.lib``     9ee57888ccdbc8f7bb6b1d2976fee3b77a81fdff64d348b3d010ae33ca32858c
``ofe_TT.lib``     cab2e196f5fcdeb677249522d038c327c437ab8f4fde81a7670225a4e0eabc43
``ofe_FF.lib``     54d7617eba0af614622c0046d72a318d2a2774a9d748f84af25b0076b08d8ffc
GDS                77bc59378e1dd2086b8a12d1f654861a4866bbbe9d0dd8cafa6468aa437f4ef5
=================  ================================================================

Release run
===========

A release is made by ``signoff run signoff/ofe.toml --release`` on the
released GDS, and the project's own checks must pass beside it. The run
differs from a sign-off run in the following ways:

* an item that fails is a failure even where ``signoff/pending`` lists
  it, so the verdict must be ``SIGNOFF PASS`` with no pending row of the
  command left,
* the eight faults of the project's own checks in ``signoff/ofe.toml`` are
  planted, each in a copy of the project and its build, and each must
  make its check fail with its stated message where the check passes
  without it, a crash being no catch,
* the record check holds the run's main figures within 2% of
  ``runs/signoff.csv`` (a slack within 2% of the period), so the table
  must first be recorded from the same block and committed.

The clock-layer fault can be judged only once the clock-layer check
passes on the routed block, and the scan-shift fault has been seen to
fail on the placed netlist only. Before a release run can pass, data
transition and the clock layers must therefore be met and their rows
removed.
