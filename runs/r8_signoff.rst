=====================================================
R8: routed block with hold ECO, signed off to OPEN
=====================================================

.. sectnum::

Runs
====

``make signoff`` from b4cc8aa (run R8) repeated the hold ECO of R6c on
the routed database of R5, rerouted its 144 nets in one pass, ran fill,
the final stage and the GDS merge, and started ``tests/signoff.sh``
(``runs/r6_eco.rst``). The own checks ended, but the sign-off command
was cut in its routing check when the machine stopped. ``make
signoff`` then ran again from b3d7be2, which changes only
``signoff/pending`` to R8's figures. Every stage was stamped as done,
so only ``tests/signoff.sh`` ran, with ``SIGNOFF_THREADS=12`` and
``SIGNOFF_ARGS=--record``. The command took 64 minutes, of which the
routing check, the last to end, set the length. It ended with::

    SIGNOFF OPEN ofe (not signed off): 23 passed; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  scan_shift (807 s)
    PASS  xprop (3 s)
    FAIL  clock_layers (14 s, see build/signoff/own/clock_layers.log)
    PASS  figures (189 s)

Every miss is on the pending list, so the verdict is OPEN rather than
FAIL. SRAM timing rests on the macros' typical-only views, and those
figures are estimates.

Results
=======

Setup and hold are met in both modes at SS, TT and FF. The worst setup
path at SS is the refinement's update of lane 3, and the worst hold
end is a scan hop in the cost array at FF::

    setup/func/SS pass 0.004 ns, u_refine/g_lane[3].u_lane/pair_u_a[0]$_DFF_P_/QN to u_refine/g_lane[3].u_lane/delta_u_b[3]$_SDFF_PN1_/D
    hold/func/FF  pass 0.001205 ns, u_cost_array/row_u[0][4]$_DFF_P_/QN to u_cost_array/row_u[0][39]$_DFF_P_/SI

The flow's own timing of the rerouted database, in one session with
both corners loaded, read -2.2 ps of hold at FF on 6 endpoints. The
sign-off command reads +1.2 ps, and its figure stands.

The following table compares the sign-off figures of R4 and R8.

===============================  ==============================  ==============================
Figure                           R4 (8bb83de)                    R8 (b3d7be2)
===============================  ==============================  ==============================
Verdict                          FAIL (22 passed)                OPEN (23 passed)
Setup WNS at SS                  -78.6 ps (15 endpoints)         +4.0 ps
Hold WNS                         -10.0 ps at FF, -1.1 ps at TT   +1.2 ps at FF, +9.8 ps at TT
Data pins over 75 ps (SS/TT/FF)  368 / 180 / 160, worst 507 ps   202 / 67 / 60, worst 359 ps
Clock pins over 45 ps at TT      14, worst 89.2 ps               24, worst 86.1 ps
Routing-check markers            1,384 in 19 rules               1,496 in 18 rules
Traced shorts (routing, LVS)     132, 76                         144, 83
DRC rules failed                 7 (639 markers)                 4 (14 markers)
Trunk pieces below M5            2,184                           2,346
Static IR drop, worst rail       0.70%                           0.76% (VDD)
Power (workload, TT)             132.7 mW                        132.3 mW
Wire                             973,874 um                      964,467 um
===============================  ==============================  ==============================

The power grid change of c365f66 removed DRC's via-stack markers on M5
to M8. What DRC still finds sits at the router's leftovers on M4, V4
and V5, on 138 of the die's 690 windows.

Misses
======

Every miss stands in ``signoff/pending`` with its figure.

- Data transition: 202 pins over 75 ps at SS. The worst two are the
  loads of ``test_mode``, a port net that reaches the input port, the
  output packer and the register port from the west edge without a
  buffer (230 ps at the port). The rest are inputs of placement buffers
  in ``u_ref_census_5`` and ``u_cost_array``, SRAM write data of
  ``u_ref_census_3`` and outputs of ECO hold buffers. No slew repair
  runs after the tree stage.
- Clock transition: 24 clock pins over 45 ps at TT. The worst is a leaf
  of ``u_refine/g_fetch_cur[3].row_clk``, where one BUFx12 drives 12
  flops spread over 45 um.
- Routing: 633 end-of-line keep-out markers on M2, 307 metal spacing on
  M3 (some of them against the VDD and VSS rails), 158 shorts on M2 to M4
  and 49 cut spacing on V3 to V5. No net is open.
- LVS: 83 shorts, VDD and VSS among them, all at router leftovers.
- Clock layers (own check): 860 um of trunk wire on M2 to M4 against
  17,384 um on M5 to M7, of which 278 um is pin access within the
  check's allowance at 1,837 cells. The other 2,346 pieces fail it.

Notes of the command that stand as written: mode shift was not searched
for crossings, equivalence and the RTL check compare with ``scan_en =
0`` only, 272 of the RTL check's 70,943 compare points rest on 20,000
random cycles, and five mutants survive the bench (the same as in F4
and R4). IR drop is static with ideal supplies at the M9 pins, and the
SRAM power is what the specification states.

Hand-off views
==============

``make views`` (5aff4a0) wrote the Liberty of each corner in a session
of its own, from the func SDC without its driving cell, together with
the LEF, the netlists, the SPEF, the GDS and the SDC of both modes, in
about 6 minutes on 2 threads a session. The clock-to-output delay of
``m_axis_tvalid`` in the three models is 751, 563 and 460 ps at SS, TT
and FF.
