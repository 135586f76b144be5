===========================================================
Helmond-OFE optical-flow engine: release notes, release 1.0
===========================================================

.. sectnum::

Design
======

Release 1.0 hands the hard block ``ofe`` to chip integration: the routed
block, its GDS and the hand-off views of ``make views``, with the
integration notes. The block is one flat ASAP7 block, in R17 of 153,284
standard cells and 13 SRAM macros on a die of 296.03 x 228.69 um, and
the chip holds two copies of it.

The release candidate is the routed block of run R17. The block is not
signed off, and ``signoff run --release`` was not run, because items are
still open (section Open items). Release 1.0 has therefore not been made.
Every figure below names its run, so that a later run can replace it row
by row.

R17 is built on the mended RTL of b0994d4. Commits f69cb16 and b0994d4
change the RTL of db48349, which R13 and the earlier runs built, in
three places. The tile settings and HEADER are taken at the header's
transfer, no register access is made on the idle bus after a port
reset, and STATUS no longer reads idle for a cycle between a tile's
search and its pass 1.

Commits
=======

Run R17 is ``make signoff`` in a clean clone of 5b68049, on the RTL of
b0994d4. The build folder held the stages of run R16, whose input hashes
matched up to placement, so make redid none of them. The tree stage came
from ``make cts`` on the same inputs in a trial folder (trial R17t), and
its results and stamp were copied in. Make then ran the global route,
the detailed route, the ECO with its reroute, the final stage, the views
and the sign-off command without a stop. The ECO's reroute did not stop
on a pin without an access point (DRT-1231), so the recipe's retry did
not run.

Commit c61b18c commits R17's LEF and Liberty, ``runs/signoff.csv``
and the pending list, and the sign-off command then ran a second time on
it. The following table gives the commits that R17's block rests on.

==============================  ============  ==========================================
Part                            Commit        Note
==============================  ============  ==========================================
RTL                             b0994d4       mends db48349, built from R15 on
synthesis to GDS                5b68049       R17, ``make signoff`` in a clean clone
views and pending list          c61b18c       views of R17, second sign-off run
==============================  ============  ==========================================

The views, the recorded figures and the pending list are read by the
sign-off command, not by the flow. The release is to be taken from the
commit whose ``make signoff`` wrote the released GDS.

Sign-off state
==============

The first sign-off run of R17 ran within its ``make signoff`` on
5b68049. The command took 39 minutes, and its verdict read as follows::

    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Data transition failed at TT and FF as well as at SS, and only SS had
pending rows, which still gave R16's figures. The rebuilt check failed
because the committed views were still R16's. Commit c61b18c
commits R17's views and gives every data transition miss its pending
row. The second run, on c61b18c, took 39
minutes for the command, and its verdict read as follows::

    SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

The following table gives the checks of the first run.

========================================================  ============  ==========================================
Checks                                                    Result (R17)  Note
========================================================  ============  ==========================================
design, bench, coverage, mutants, gatesim                 pass
size, equiv, rtl, structure, crossings                    pass          equivalence compared with ``scan_en`` at 0
placement, macros, grid, routing, power, ir               pass          power and IR drop are estimates
drc, lvs                                                  pass          DRC on 138 of 690 windows
corners, parasitics, slack, sdc, constrained, exceptions  pass
clocks                                                    pass          no clock pin over 45 ps at TT, port skew met
goals                                                     pass          tile period and die area
electrical                                                fail          data transition at SS, TT and FF
rebuilt                                                   fail          committed views were R16's
lock, frozen, antenna, levels, faults, record             n/a           see below
========================================================  ============  ==========================================

The checks without a verdict had nothing to judge. The lock check found
no locked limits beside the checkout that it ran in, the configuration
freezes nothing, the kit has no antenna rules, the block holds no
hardened block, and the faults are planted only at a release. The
record check of the first run wrote its 14 main figures to
``runs/signoff.csv`` and compared none.

The project's own checks ran beside the command in the first run. The
scan shift simulation passed on all eight chains, and the four-state
reset run, the layout figures and the clock transition at SS passed.
The clock-layer check failed.

The following table gives R17's main figures against the specification.

============================  ======================  ==========================================
Figure                        Specification           R17
============================  ======================  ==========================================
setup at SS, aged, with OCV   met at 909 ps           +5.5 ps, mode func
hold at SS and FF             met                     +20.3 ps at SS, +5.8 ps at FF
tile period                   2,048 cycles or fewer   1,766.5 cycles
data transition               75 ps on data nets      17 pins over at SS, 3 at TT, 2 at FF
clock transition              45 ps on clock nets     none over at SS (44.4 ps) or TT (31.9 ps)
clock trunks on M5 to M7      every trunk net         2,864 pieces below M5 (fails)
SLVT share                    32% at most             10.62%
static IR drop (estimate)     2% a rail               0.94% ``VDD``, 1.45% ``VSS``
power at TT (estimate)        none                    141.2 mW at the workload
coverage                      90% lines, branches     99.6% lines, 99.6% branches
mutants caught                85% and 70%             28 of 30, 17 of 20
============================  ======================  ==========================================

Open items
==========

Each miss of R17 stands in ``signoff/pending`` with its figure. The
following table gives them with their reasons.

================================  ======================================  ==========================================================
Pending row                       Figure (R17)                            Reason
================================  ======================================  ==========================================================
``ofe:electrical:slew/func/SS``   data transition, 17 pins over 75 ps at  The worst pins are in the warp unit:
                                  SS, worst 125.3 ps                      ``u_refine/u_warp/wire98129/A`` (125.3 ps at SS) and
                                                                          ``u_refine/u_warp/_17223_/A`` (107.1 ps). The ECO's slew
                                                                          repair put ``wire98130`` beside the driver of a net and
                                                                          ``wire98129`` beside its load, which left the 42 um
                                                                          between them on one BUFx2 net. It estimated the new nets
                                                                          without a route, and they were not read again until the
                                                                          reroute. The driver sizing of 5b68049 runs before that
                                                                          repair, so it could not reach them. Four rebuilds (R11,
                                                                          R12, R13 and R17) attacked this item at different causes,
                                                                          of which R13 came closest (2 pins at SS, worst 81.1 ps).
``ofe:electrical:slew/shift/SS``  the same 17 pins in mode shift          as above
``ofe:electrical:slew/func/TT``   3 pins over 75 ps at TT, worst          as above
                                  101.3 ps
``ofe:electrical:slew/shift/TT``  the same 3 pins in mode shift           as above
``ofe:electrical:slew/func/FF``   2 pins over 75 ps at FF, worst 90.6 ps  as above
``ofe:electrical:slew/shift/FF``  the same 2 pins in mode shift           as above
``clock_layers``                  2,864 trunk wire pieces below M5        The router drops from M5 at the first M4 track of each
                                  outside pin access on 1,205 trunk       pin's routing cell, with or without other nets (runs L1
                                  nets                                    and L2). A trunk pass of its own with M2 to M4 kept out
                                                                          cut the pieces by 62% on a window (L6 and L7) and has not
                                                                          run on the whole block.
================================  ======================================  ==========================================================

The clock transition at SS has no row in R17. The sign-off command
checks the clock limit at TT only, and ``flow/clock_slew.py`` found no
clock pin over 45 ps at SS among 31,860 (worst 44.4 ps at
``clkbuf_repeat98169/A``).

The clock tree also misses the block plan's 30 ps of skew and about
300 ps of insertion (72.8 ps and 439.2 ps at SS in R17), which is no
pending row because the sign-off command does not judge it. The tree
and ECO changes of 3e0cfa3 and 5b68049 took the skew at SS from R16's
137.9 ps to R17's 72.8 ps (R13: 71.5 ps), and the remaining spread has
not been traced. Setup at SS (+5.5 ps) and hold at FF (+5.8 ps) are thin
on the sign-off command's extraction.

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
when the batch ends. In R17, at 12 threads, the detailed route peaked at
43.0 GB and the ECO's reroute at 43.7 GB, in GB of 1,024 MB as the
memory check counts them, so ``make detail-route`` and ``make eco`` stop
unless memory and swap together reach 45 GB.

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

The following table gives the SHA-256 checksums of R17's views as
committed in c61b18c and of R17's GDS
(``build/flow/results/6_final.gds``). The first sign-off run of R17
recorded the same checksums for the views that it had just built and
for the GDS.

=================  ================================================================
File               SHA-256 (R17)
=================  ================================================================
``ofe.lef``        64e198ce4d4ae0e501ccc2d57114a61160e36b769b726c0742cee55b83b0b0ff
``ofe_SS.lib``     c5685da91245089b976c887993962b9dceb43e2bee67f7cb073a6db3f3d0cf80
``ofe_TT.lib``     c10838619c4d138ebea126a990b2b59abadce6d1c227680c893d1faa0217c555
``ofe_FF.lib``     6fd0ecd9d44e8d0b38546ceb78e72852d453a8a8c80d42aabcc55dca00125949
GDS                58510cec957869e8f67fa562a6b0d7fee40afb2d7e5e810416de3dab65baad9d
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
