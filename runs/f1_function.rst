================================
F1, F2: bench, coverage, mutants
================================

Result
======

The twelve bench runs pass on the RTL in 3.3 s of simulation. The workload
run (two tile rows of six tiles, input always valid, output always ready)
prints ``FIGURE tile_cycles 1766.5`` against the limit of 2,048. The
interval across the second row's start is 2,888 cycles and the steady
interval about 1,657.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 52 s
    figures: bench_tile_cycles=1766.5

Coverage of all runs together is 99.57% of lines (1,395 of 1,401) and
99.09% of branches (544 of 549).

Mutants
=======

The first bench let four mutants of the test-mode reset path and the
register port survive. Checks were added to the ``test_mode`` and
``registers`` runs: registers keep their values through test mode, and an
acknowledged write is cleared by a core reset and not made again. The
following table gives the result after that change.

=====  ===================  =====================
Draw   All modules          Control logic
=====  ===================  =====================
1      28 of 30 (bar 26)    17 of 20 (bar 14)
2      27 of 30 (bar 26)    18 of 20 (bar 14)
=====  ===================  =====================

The survivors below were each traced to the behaviour they change. None is
visible at the ports under any input that the specification allows, by the
reasoning given. They stay listed as weaknesses of the bench.

==========================  ==============================================================================
Place                       Why no port shows it
==========================  ==============================================================================
ofe_refine.sv:538           the row clamp below 0 of buffer row 1 never acts: the seed clamp and the fit
                            keep the block vector at or above -(16 + 4 by) 16
ofe_refine.sv:440           a stray write to a buffer row after reset, which every block rewrites first
ofe_refine.sv:957           extra clock edges on the lane gate outside pass 1 and the sweeps
ofe_cost_array.sv:321       a sequencing flag stays high after a search with nothing valid
ofe_cost_array.sv:709       ``row_emit`` is high in every search cycle at LANES = 5 (shows at LANES = 4)
ofe_sync.sv:13              a port reset drops the request before the core side acts on it
ofe_hs_lane.sv:342          the 18-bit step clamp cannot fire, since the product stays below 2^19 D
ofe_census.sv:183           an early ``census_done`` has no effect, as the search also waits for the last beat
ofe_refine.sv:329           timing only: the workload intervals are equal to the cycle
==========================  ==============================================================================

Not run
=======

Gate-level simulation, equivalence and every layout check wait for the
routed database.
