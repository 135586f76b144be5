=========================================
F5: bench cases at the window edges
=========================================

Run
===

F5 is ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on
the tree of commit 8828e95, run on three cores with ``taskset -c 12-14``.
The RTL is the frozen RTL of db48349. The same command on the tree before
that commit gives the figures in the column Before. That run failed the
lock check only, because its tree predated the lock sync of the limits
(fc43eb0), and its design, bench and RTL files equal those of fc43eb0.

Bench changes
=============

Run ``gaps +seed=2`` was dropped when the bench was held to twelve runs.
Run ``gaps`` kept case corner under random gaps in 30% of the cycles and
under gaps in 41 of every 97 cycles, but lost the second random draw on
that case. Run ``gaps`` now plays case corner a third time, with the draw
taken from seed + 1, so finding DR-4 of the design review table is again
checked under two random draws and the periodic pattern. The run grew
from 30,580 to 36,597 clock cycles.

Case far_corner mirrors case corner at motion (31.5, 15.5) and is played
by run ``translate``. In both of its tiles, blocks of the right column and
of the bottom row sample past window column 95 and row 63 with a nonzero
weight, and the case generator fails when they do not. No case reached
the bottom read-row clamps of pass 1 before (``ofe_refine.sv`` lines 356
and 357, uncovered in the run Before). On a scratch copy of the RTL,
outside the repository, in which the odd read-row clamp and the
buffer-row clamp at the bottom return row 61 instead of 63, run
``translate`` failed on the new case while ``gaps`` and ``workload``
passed.

::

    ERROR at 15269.345 ns, cycle 16779: case far_corner tile 0 beat 470:
      got tlast 0 data 00fc01f900fb01fd, expected tlast 0 data 00fc01fa00fb01fd

Result
======

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 582 s
    figures: bench_tile_cycles=1766.5

The run took 9 min 44 s. The following table gives the figures before and
after the bench changes.

==============================  ================  ================  ==========
Figure                          Before            F5                Bar
==============================  ================  ================  ==========
bench_tile_cycles               1,766.5           1,766.5           2,048
Lines covered                   99.58% (1,418)    99.58% (1,418)    90%
Branches covered                99.10% (549)      99.46% (551)      90%
Mutants caught, all modules     28 of 30          28 of 30          26
Mutants caught, control logic   17 of 20          17 of 20          14
==============================  ================  ================  ==========

The same five mutants survive before and after, as in F1 to F4. Two
mutants of each draw were proved equivalent by the command and replaced.

Survivors
=========

The proof of the command left each survivor undecided, with an empty log.
Each was traced in the RTL, and none can be seen at a port at LANES = 5,
for the reasons in the following table.

=====  ========================  ==================================================
No.    Place and change          Why no port shows it
=====  ========================  ==================================================
1      ``ofe_refine.sv`` 538,    The note quotes ``row > 9'sd63``, but the mutated
       window row of buffer      netlist puts the change on the ``row < 0`` select
       row 1 clamped to 2        of buffer row 1. That select needs a first row
       instead of 0              below -1. The patch corner is at least 0, so the
                                 integer winner v is at least -(16 + 4 by), and
                                 there it lies on grid row 0, where the fit is 0.
                                 A negative fit needs grid row 1 or more. The
                                 first row is therefore at least -1, and the
                                 row of buffer row 1 at least 0.
29     ``ofe_refine.sv`` 440,    ``tag2_odd`` can write a fetch buffer row in the
       ``tag2_odd`` reset to 1   first cycle after reset. Every block writes all
                                 seven buffer rows before ``buffer_full`` lets the
                                 buffer pass to the compute side, so the row is
                                 rewritten before any use.
96     ``ofe_refine.sv`` 961,    The lane clock runs outside pass 1 and the sweeps
       ``rst`` inverted in the   and stops in reset. ``ofe_hs_lane`` is a nine-stage
       lane gate enable          pipeline with no reset and no feedback. Its flow
                                 is written only on ``result_valid`` and
                                 ``sweep_write``, both nine or more edges after the
                                 gate opened for the phase, so extra edges only
                                 move values that are flushed first.
102    ``ofe_cost_array.sv``     ``sequencing`` never falls, and empty frames run
       321, ``drained`` stuck    between searches. With ``next_valid``,
       at 0                      ``new_valid``, ``old_read`` and ``info_valid`` low
                                 they make no census read and no row emit. A start
                                 clears these flags and the frame counters and wins
                                 over ``frame_end`` and ``prepare``. The seed unit
                                 only selects, so the moving ``seed_block`` has no
                                 effect.
107    ``ofe_cost_array.sv``     At LANES = 5 there is one pass a seed, so
       709, ``best_v`` loaded    ``row_emit`` is high in every cycle from a search's
       every cycle               first emitted row to its last. ``best_v`` is read
                                 through entry 0, which ``row_first`` masks at each
                                 block, and by the fit in the cycle after
                                 ``row_last``. Both see the value of an emitted row.
                                 It would show at LANES = 4, which the bench cannot
                                 set.
=====  ========================  ==================================================

The command's ``[[mutants.keep]]`` names a whole module and simulates it
without any mutant. Keeping ``ofe_refine`` or ``ofe_cost_array`` would take
every mutant of those units out of the draw, so it is not used, and the
five stay listed as survivors.

Not run
=======

Gate-level simulation, the other draw (``--seed``) and every layout check
were not run. The unit benches under ``tests/unit`` were not rerun, since
no RTL changed.
