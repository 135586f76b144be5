==============================================
R6: post-route ECO on the routed block of R5
==============================================

Runs
====

R6 is the ECO stage and everything after it, run on the routed database
of R5 (``5_2_drt.odb`` of f0f3384), which no change since touches. Three
ECO runs and one probe took place, in this order:

- R6a, the ECO of R5 with the cells that the repair left alone held in
  place for legalization and the reroute in a session of its own;
- a probe, the routed database with the wires of one net removed and
  rerouted;
- R6b, the same ECO cut to hold repair alone;
- R6c, commit fa0f88e, the hold-only ECO with extraction in a session of
  its own, then fill, the final stage and ``make signoff``.

All ran at 12 threads. Timing from the flow's own sessions is at SS for
setup and FF for hold. SRAM timing rests on the macros' typical-only
views and is an estimate.

Cause of the failed reroute
===========================

R6a repeated R5's repair exactly (setup -14.2 ps on estimated wires,
hold +10.0 ps at FF, 50 slew violations). With placement held, the
placer moved 931 of the 1,190 cells that the repair added or resized,
and 2,765 nets were left to route. The repair added 1,112 cells, 932 of
them hold buffers (908 of the HB4 delay cell), although its own summary
line reports 29. The reroute stood where R5's had::

    Completing 20% with 0 violations.
    Completing 30% with 1556971 violations.
    elapsed time = 00:18:07, memory = 47236.66 (MB).

The probe removed the wires of one net from the routed database and
ran one pass of the router on it. It reached 571 violations at 30%,
close to 30% of the 1,884 that the routed block holds, after 16
minutes and at 45.6 GB. A pass of the router visits every worker of
the block whatever the number of nets to route. R6b cut the repair to
hold without margin (56 hold cells added, 44 of them moved, 144 nets to
route) and still stood at 1,574,174 violations at 30%. The
count therefore did not depend on the number of nets.

What the probe lacked was the extraction that the ECO session ran before
it wrote its database. A session that read the routed database and
counted the wire elements of its first 2,000 nets before and after
``extract_parasitics`` found every one rewritten, 30,624 elements
before and 5,180 after. The ECO database, written after extraction,
carried the rewritten wires of every net into the reroute. The final
stage of the flow already writes its database before it extracts.

Fix
===

``flow/eco_extract.tcl`` now extracts in a session that writes the SPEF
alone. ``flow/eco.tcl`` reads that SPEF, repairs and legalizes, and
``flow/eco_route.tcl`` reroutes in a session of its own and writes its
database before it extracts for the timing summary. R6c, with the same
hold repair as R6b, stood at 606 violations at 30% of its pass::

    Completing 20% with 0 violations.
    Completing 30% with 606 violations.
    elapsed time = 00:14:42, memory = 43564.14 (MB).

ECO stage of R6c
================

The following lines give the timing before and after the repair, and
on the rerouted wires::

    ECO extracted: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 4.0 ps (SS) -17.5 ps (FF), 0 setup and 67 hold endpoints, 202 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ECO repaired: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 23.0 ps (SS) 0.3 ps (FF), 0 setup and 0 hold endpoints, 202 slew and 0 capacitance violations
    ECO cells added or resized: 56, held in place: 148815
    ECO cells moved by legalization: 44
    ECO nets to route: 144
    [INFO DRT-0199]   Number of violations = 1527.
    ECO routed: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 23.0 ps (SS) -2.2 ps (FF), 0 setup and 6 hold endpoints, 202 slew and 0 capacitance violations

All 56 changed cells are new hold cells (55 HB4 delay cells and one
BUFx2), although the resizer's summary line reports 4. The repair held
hold at FF to +0.3 ps on estimated wires, and the
routed wires took 2.5 ps of it back on 6 endpoints, so a repair without
margin is too tight. The global router and the resizer had already
removed the wires of every net on a changed cell, so the stage's own
clearing found none. The reroute took 66 minutes, 11 of them pin
access, at a peak of 47.6 GB. The following table compares the router's
count with the routed database of R5.

=================================  ==========  ==========
Figure                             R5 routed   R6c ECO
=================================  ==========  ==========
Violations                         1,884       1,527
End-of-line keep-out and EOL       867         892
Metal spacing                      423         427
Shorts                             139         157
Cut spacing                        49          49
Recheck                            406         2
Wire (um)                          964,430     964,466
Vias                               1,369,416   1,369,680
=================================  ==========  ==========

The pass checked every worker again, which cleared most recheck
markers. The 144 new nets added 18 shorts and 25 end-of-line markers.

Final stage of R6c
==================

Fill placed 191,268 filler and decap cells in 22 seconds. The final
stage wrote ``6_final.odb``, extracted, and stopped at its power grid
check::

    [WARNING PSM-0039] Unconnected instance u_ctrl/hold94694/VDD at location (127.521um, 161.460um).
    [WARNING PSM-0039] Unconnected instance u_ctrl/hold94697/VDD at location (127.521um, 162.000um).
    [WARNING PSM-0039] Unconnected instance u_ctrl/hold94677/VDD at location (132.111um, 161.460um).
    [WARNING PSM-0039] Unconnected instance u_ref_census_0/hold94703/VDD at location (176.823um, 218.700um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The four cells are hold cells of the ECO. The resizer placed them
unflipped, and since their sites were free the placer did not move
them, so they sat unflipped in flipped rows. Their VSS pins lay on the
VDD rail below and their VDD pins on the VSS rail above. The stage's own
supply check looks at the logical connection of each supply pin and at
the grid alone, so it did not see this. Commit 5686050 sets every
changed cell to its row's orientation after legalization and before the
global route. It also kept 3 ps of hold margin, since the repair
without margin read +0.3 ps at FF on estimated wires and -2.2 ps on the
rerouted ones.

R7 and R8
=========

``make signoff`` from 5686050 (run R7) reran the ECO and stopped at its
placement check::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO repaired: setup WNS 4.0 ps (SS), TNS 0.0 ps, hold WNS 11.6 ps (SS) -10.4 ps (FF), 0 setup and 5 hold endpoints, 202 slew and 0 capacitance violations
    ECO cells set to their row's orientation: 7
     u_ctrl/hold94697 (HB4xp67_ASAP7_75t_L) overlaps u_ctrl/_8805_ (NAND2x1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The orientation fix read the location to restore from the instance's
bounding box object after the flip, which the flip had already moved,
so two flipped cells landed one row off. With 3 ps of margin the hold
repair gave up at -10.4 ps on ``u_cost_array/new_pass[0]``. Commit
b4cc8aa reads the location before the flip and sets the margin back to
0. ``make signoff`` from b4cc8aa (run R8) repeated R6c's repair exactly
and flipped 4 cells. A session that read its placed ECO database found
all 56 new cells in the orientation of their rows, and the placement
check passed.

Not run
=======

The GDS, the sign-off run and the project's own checks of R6c and R7
did not run. Those of R8 are recorded in ``r8_signoff.rst``.
