======================================
P2: placement after the sweep-lane fix
======================================

Change
======

Run P1 failed by 41.6 ps, with 32 of its 35 failing endpoints in the first
stage of the sweep lanes (``runs/p1_place.rst``). Commit cbd5193 registers
the lane operands before the carry chains, which makes the back stage 4
cycles longer a tile and leaves the bench figure at 1,766.5 cycles. Commit
2b14d34 splits the placement stamps and adjusts the floorplan check. P2 is
``make grade place`` on a clean clone of 2b14d34, and C1 is ``.ci/run`` on
another clean clone of it with the locked files beside it.

Result
======

::

    Outline: core 291.330 x 224.100 um, starting utilization 52.04%
    Timing after global_place at SS: WNS 0.0 ps, TNS 0.0 ps
    Timing after detail_place at SS: WNS 0.0 ps, TNS 0.0 ps

The hook prints slack clamped at zero. The reports give the worst slack as
+2.3 ps after global placement and +3.2 ps after detailed placement, on
``u_refine/u_warp/frac_v_h[2]`` to ``u_refine/u_warp/below_v[23]``.

The following table compares the two runs.

==========================  =========  =========
Figure                      P1         P2
==========================  =========  =========
Cells after synthesis       118,965    119,136
Flops                       22,138     22,875
WNS, global place (ps)      -48.7      +2.3
WNS, detailed place (ps)    -41.6      +3.2
TNS, detailed place (ps)    -552.4     0
Placed utilization          57%        57.0%
SLVT share after placement  6.7%       7.0%
==========================  =========  =========

C1 passed every step: model tests, case check, lint, lock, design, bench
and mutants, grade, flow through global placement, ``signoff run
--early`` (placement taps, exceptions, constrained and sdc all pass) and
the floorplan check. It took 46 minutes, of which the flow through global
placement took 35, against the aim of 20 minutes. The floorplan check was
seen to fail (exit 2, every macro reported) on the database before macro
placement.

Not checked
===========

Timing here is on ideal clocks with placement parasitics. Hold, the clock
tree, scan stitching, routing and the output-port budgets after the tree
are not measured. The warp unit's remaining margin is small (+3.2 ps), so
the clock tree and routing will need it.
