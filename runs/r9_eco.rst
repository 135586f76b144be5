=============================================
R9: slew repair in the post-route ECO
=============================================

.. sectnum::

Runs
====

R9 repairs data transition in the ECO stage, on the routed database of
R5 (``5_2_drt.odb`` of f0f3384) and its extracted parasitics, as R8
did for hold alone. It ran in a second checkout with a copy of the
stage results, so that R8's database stayed as signed off. All runs
used 12 threads for routing. Timing from the flow's own sessions is at
SS for setup and FF for hold, and SRAM timing rests on the macros'
typical-only views and is an estimate.

- R9a, the slew repair of R5 ahead of the setup and hold repair;
- R9b, the same with the nets of every path within 75 ps of the setup
  limit held out of the slew repair, rerouted in one pass;
- R9c, R9b's repair rerouted in three passes.

Slew repair and setup
=====================

Run R9a repeated R5's repair and its loss of setup::

    ECO extracted: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 4.0 ps (SS) -17.5 ps (FF), 0 setup and 67 hold endpoints, 202 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 165 buffers in 89 nets.
    ECO slew: setup WNS -57.6 ps (SS), TNS -468.4 ps, hold WNS 4.0 ps (SS) -17.5 ps (FF), 9 setup and 67 hold endpoints, 39 slew and 0 capacitance violations
    ECO setup: setup WNS -14.2 ps (SS), TNS -41.9 ps, hold WNS 4.0 ps (SS) -17.5 ps (FF), 4 setup and 67 hold endpoints, 50 slew and 0 capacitance violations

All nine failing endpoints are ``u_refine/g_lane[3].u_lane/delta_u_b``,
the block's worst setup path at +4.0 ps. Their D pins are themselves
slew violators (151 ps at SS), and the buffers on their nets added
more delay than the sharper edges saved. The setup repair spent its
moves on them and stopped at -14.2 ps.

Commit e53071c holds the nets of every path within 75 ps of the setup
limit out of the slew repair (``set_dont_touch`` for its duration).
The 75 ps cover the 61.6 ps that R9a lost. In R9b that held 2,307
nets, and the repair kept setup::

    ECO nets held out of the slew repair: 2307
    [INFO RSZ-0034] Found 85 slew violations.
    [INFO RSZ-0039] Resized 23 instances.
    [INFO RSZ-0038] Inserted 138 buffers in 80 nets.
    ECO slew: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 4.0 ps (SS) -17.5 ps (FF), 0 setup and 67 hold endpoints, 51 slew and 0 capacitance violations
    ECO repaired: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 23.0 ps (SS) 0.3 ps (FF), 0 setup and 0 hold endpoints, 51 slew and 0 capacitance violations
    ECO cells added or resized: 217, held in place: 148792

Reroute in one pass
===================

R9b rerouted in the one pass that R8 used, in 56 minutes at a peak of
46.7 GB. The new buffers' nets left far more violations than R8's hold
cells, most of them shorts on M2 and M3::

    [INFO DRT-0199]   Number of violations = 2598.
    ECO routed: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 23.0 ps (SS) -2.5 ps (FF), 0 setup and 6 hold endpoints, 56 slew and 0 capacitance violations

The following table compares the router's leftovers with R8's.

=====================  ======  ======
Violation              R8      R9b
=====================  ======  ======
End-of-line keep-out   736     1,091
Metal spacing          427     536
End of line            156     228
Shorts                 157     589
Cut spacing            49      90
Recheck                2       64
All                    1,527   2,598
=====================  ======  ======

Slew fell from 202 to 56 pins on the flow's own extraction, but shorts
are LVS faults, so R9b is not a better database than R8. It went no
further than the routed database. Commit a4e547f gives the ECO reroute
three passes (R9c).

Reroute in three passes
=======================

R9c rerouted R9b's repaired database with three passes. The first pass
repeated R9b's (2,598 violations in 55 minutes), and the second took
the count below R8's in 53 minutes::

    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1490.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_seed/g_coarse\[3\].seeds\[44\]$_DFF_P_/D does not have access point
    Error: eco_route.tcl, 36 DRT-1231

Nine minutes into the third pass the router stopped on a flop's D pin
without an access point, and the session ended before it wrote a
database, so R9c left no routed result and no breakdown of its 1,490
violations. Whether the pin's net was among the ECO's changed nets was
not checked. The next reroute should clear the wires of such a net and
route again when the router stops on DRT-1231, or write the database
after each pass.

Outcome
=======

R8 stays the signed-off database, and the ECO script of ``main`` stays
R8's. The guarded slew repair (e53071c) and the three-pass reroute
(a4e547f) are not in the history of ``main``. The guard takes the nets
of the worst path to each endpoint within 75 ps of the setup limit
(``find_timing_paths -slack_max 75 -endpoint_path_count 1
-group_path_count 5000``), sets them dont-touch for ``repair_design``
and releases them before the setup and hold repair.

Continuous integration
======================

CI run C16 on bccff51 passed all 9 steps in 40.2 minutes, beside R9b's
reroute, and C17 on ffa6c1a, with the records of R9, in 33.0 minutes
alone.
