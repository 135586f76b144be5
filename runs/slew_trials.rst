==============================================================
T1, T2: transition repair at global route and in the ECO
==============================================================

.. sectnum::

Runs
====

Run R11's sign-off found 51 data transition pins over 75 ps at SS, 10
at TT and 9 at FF. Runs T1 and T2 repair them by script on copies of
R11's databases, in sessions that load them as the flow's own stages
do, with SS and FF loaded:

- T1, on ``5_1_grt.odb`` and ``5_1_grt.sdc`` with global-route
  parasitics, as the global-route stage leaves them;
- T2, on ``5_2_drt.odb`` with the extracted ``5_2_eco_before.spef``,
  as ``eco.tcl`` reads them, where the resizer estimates the nets that
  it changes from their global routes.

Each trial was one OpenROAD session at one thread. Pins over the limit
were counted from ``report_check_types -max_slew -violators`` for each
corner and split into clock pins (on the clock network) and data pins.
The sign-off command counts both kinds against 75 ps. SRAM timing
rests on the macros' typical-only views, so every slack below is an
estimate.

Global route
============

The stage repairs design rules and then timing on its own parasitics.
The timing repair resized and buffered after the design-rule repair,
and R11's database still had these violations::

    SLEW base slow over 75: data 45 clock 50
    SLEW base fast over 75: data 5 clock 17

The 45 data pins at SS are the 22 loads of ``u_refine/u_warp/place67975``
(111 ps), the D pins of ``u_refine/g_lane[3].u_lane/delta_u_b`` (up to
112 ps), hold buffer outputs, and six output ports with five of their
port buffers. The ports stay over even after ``repair_design``, which
leaves the net from a port buffer to its port alone. The buffer of
``m_axis_tdata[62]`` (BUFx3) is placed 70 um from its port, and the
port read 120.6 ps behind it and still 83.9 ps behind a BUFx24.

The following table gives the trials, each added after the stage's own
repair. Slews are pins over 75 ps, data and then clock.

=====  ==========================================  ================  ============  ==========  ==========
Trial  Change                                      Setup WNS, TNS    Hold SS, FF   Data SS,    Clock SS,
                                                   (ps)              (ps)          FF          FF
=====  ==========================================  ================  ============  ==========  ==========
G0     none (R11)                                  -0.3, -0.3        +28.3, +9.5   45, 5       50, 17
G1     ``repair_design``                           -33.3, -292.9     +28.3, +9.5   11, 1       50, 17
G2     ``repair_design -slew_margin 20``           -58.8, -1,384.7   +17.9, -0.6   3, 1        50, 17
G3     G1, then setup repair                       +0.5, 0           +28.3, +9.5   31, 11      50, 17
G4     G1, port buffers upsized, setup repair      +0.5, 0           +28.3, +9.5   1, 1        50, 17
       without buffer removal
G7     port buffers moved to their ports, then G4  +0.5, 0           +28.3, +9.5   0, 0        50, 17
G6     G7 with a slew margin of 10%                -1.0, -5.1        +24.8, +4.3   0, 0        50, 17
G10    G7 with 5 ps of setup margin                +5.1, 0           +28.3, +9.5   0, 0        50, 17
=====  ==========================================  ================  ============  ==========  ==========

The second design-rule repair mended every data net inside the block
(18 nets, 24 buffers) but cost 33 ps of setup on ``delta_u_b``, whose
long D wires it split with BUFx2 repeaters. A setup repair won it back,
but with buffer removal allowed it removed 13 buffers and brought 20
data pins back over the limit (G3). Without removal it resized 64
cells and added 5 buffers, and no pin came back (G4). Margins cost far
more than they save. At 20% the repair buffered 686 nets and lost
58.8 ps, and at 10% it buffered 162 nets and the setup repair ended at
-1.0 ps with 5.2 ps less hold at FF.

Commit 30d50ce adds G7 to ``global_route_post.tcl``. A port buffer whose
port reads over 60 ps is placed next to its port, so that the long wire
moves to its input net, where ``repair_design`` mends it. Eleven buffers
moved, and ``repair_design`` then mended 22 nets with 40 buffers. The
slack to ``m_axis_tdata[62]`` fell from +79.2 to +38.1 ps. A buffer that
still misses 60 ps after its move is upsized after the last resizer
command. With the target lowered to 40 ps to exercise that path (trial
G9), 42 buffers moved, one was upsized, and the figures equalled G7's.
A session with the TT libraries alone read 35 data pins over 75 ps on
R11's database and none after G7, with 17 clock pins in both.

The stage then ran in full with 30d50ce from R11's tree database, at
two threads in 66 minutes and 4.1 GB. Its own repair gave R11's counts
again (242 buffers for slew, 1,571 for hold), and the hook moved 11 port
buffers and mended 22 nets with 40 buffers, which left no data pin over
75 ps. The setup repair ended at +0.1 ps, but legalization and the
incremental route after it lost 1.4 ps::

    Timing after global_route: setup WNS -1.3 ps, TNS -2.4 ps, hold WNS 0.0 ps

Commit 5080489 therefore gives the setup repair 5 ps of margin (G10).
On R11's database it repaired 43 endpoints, resized 112 cells, added
10 buffers and ended at +5.1 ps, with hold unchanged. The full stage
ran again with it, at three threads in 58 minutes and 4.0 GB. The setup
repair resized 116 cells and added 9 buffers, and the stage ended at
+4.8 ps of setup and +9.5 ps of hold, with no data pin over 75 ps and
the 50 clock pins as before.

Extraction against global route
===============================

The routed block of R11 was extracted before its ECO, so every data pin
can be compared at SS. The following table gives the ratio of the
extracted to the global-route transition over the 12,876 data pins
above 50 ps in both.

===============  =======
Statistic        Ratio
===============  =======
median           0.96
90th percentile  1.03
99th percentile  1.16
largest          1.48
===============  =======

Extraction reads most transitions slightly shorter, but a few much
longer. Of the 83 data pins over 75 ps at extraction, the lowest read
52.6 ps at global route (``u_refine/load_slew86008/Y``, 75.4 ps
extracted), and at the output ports the ratio reached 1.2
(``m_axis_tdata[59]``, 73.0 to 87.7 ps). A margin that covers every net would be about 30%, beyond
the 20% of G2, so the global-route stage takes no margin except at the
ports (80% of the limit), and the ECO repairs on extracted wires what
extraction finds.

ECO
===

R11's ECO held every net whose driver was within 75 ps of the setup
limit out of its slew repair (8,015 nets), because run R9a had lost
61.6 ps of setup without a guard. It left 51 pins, all on held nets.
The following table gives the trials on R11's routed database, with
the same columns as above.

=====  ==========================================  ================  ============  ==========  ==========
Trial  Change                                      Setup WNS, TNS    Hold SS, FF   Data SS,    Clock SS,
                                                   (ps)              (ps)          FF          FF
=====  ==========================================  ================  ============  ==========  ==========
E0     none, extracted                             +7.3, 0           +21.0, -0.2   83, 11      6, 6
R11    guarded repair, then hold                   +7.3, 0           +25.1, +0.9   45, 3       6, 6
E1     ``repair_design`` without a guard           -20.6, -91.4      +21.0, -0.2   12, 0       6, 6
E1     then setup repair without buffer removal,   +3.6, 0           +25.1, +0.9   12, 0       6, 6
       then hold
E8     E1, then port buffers upsized               +3.6, 0           +25.1, +0.9   0, 0        6, 6
E2     clock drivers upsized, no other repair      -3.0, -5.0        +21.0, -0.2   83, 11      6, 6
=====  ==========================================  ================  ============  ==========  ==========

R11's row gives the ECO's own summary and the pins of the sign-off
run. Without the guard the repair mended 29 nets with 32 buffers and
lost 20.6 ps on five ``delta_u_b`` registers. The setup repair without
buffer removal won it back by resizing 48 cells (20 upsized, 28 to a
faster threshold voltage), and one hold buffer took FF hold to
+0.9 ps. The 12 data pins left are eight output ports and four of their
port buffers. Upsizing 32 port buffer steps took them all under 60 ps,
for example ``m_axis_tdata[58]`` at 58.0 ps behind a BUFx16f and
``m_axis_tdata[62]`` at 56.3 ps behind a BUFx6f.

Commit 7c2fc4c makes E8 the repair of ``eco.tcl``. The stage script ran
in full on the same copy (trial E9) and gave E8's figures, then
legalized the 62 changed cells, of which 32 moved::

    ECO repaired: setup WNS 3.6 ps (SS), TNS 0.0 ps, hold WNS 25.1 ps (SS) 0.9 ps (FF), 0 setup and 0 hold endpoints, 6 slew and 0 capacitance violations
    ECO cells added or resized: 62, held in place: 151409
    Timing after eco_after: setup WNS -12.3 ps, TNS -47.8 ps, hold WNS 0.0 ps

The last line reads every net on global-route parasitics, where R11's
own ECO read -0.3 ps. Its worst path, ``u_refine/u_warp/frac_v_h[2]``
to ``below_v[22]``, runs through a buffer that the repair put on a net
of 15 loads, and reads +26.1 ps extracted before the ECO and +10.1 ps
in the ECO's own view after it. R11's routed block read 7.5 ps better
extracted than on global routes, so this path's routed slack is known
only once the reroute is extracted.

Two orders of the port repair failed. A master swapped after
``repair_design`` and before the setup repair left the buffers that
``repair_design`` had added with no delay in the session (trial E3,
whose ``delta_u_b`` path read +3.6 ps with its two new buffers at
0.0 ps). A master swapped before ``repair_design`` stopped it, even with
the parasitics estimated again in between (E6 and E7, and G8 at global
route)::

    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

So the port buffers are upsized after the last resizer command in both
stages. In the ECO the swapped masters count as changed cells and are
legalized with the others.

Clock pins
==========

Six clock pins stay over 75 ps on the extracted block, and they stand
in sign-off's list at every corner:

- the inputs of ``clkbuf_5_28_0`` to ``clkbuf_5_31_0_clk_root_regs``
  (up to 126.9 ps), on ``clknet_3_7_0_clk_root_regs``, whose BUFx8
  drives 37 fF over a global route of about 270 um for 80 um;
- the clock pins of ``u_ref_census_0`` and ``u_grad`` (92.8 and 91.3 ps),
  each behind a BUFx12 placed 42 um from the macro's clock pin.

``repair_design`` never buffers a clock net. Trial E2 upsized the
driver of every clock net with a load over 75 ps, to BUFx24 in the
end. The trunk inputs then read 118.4 ps and the SRAM pins 87.8 ps,
and setup lost 10.3 ps, so wire resistance, not drive, sets these
transitions. They need the clock tree stage: the trunk net routed
without its detour or split by a buffer near its four loads, and each
SRAM's clock buffer placed at the macro's clock pin. The 44 other clock
pins over 75 ps at global route (leaf buffer inputs and the
``g_fetch_cur`` registers) read under 75 ps on extracted wires.

Not checked
===========

- TT was read at global route only. Sign-off found 10 pins at TT in
  R11, the six clock pins above, three ``delta_u_b`` D pins and
  ``m_axis_tdata[58]``, so the ECO at TT is not measured.
- The ECO's changed nets were neither rerouted nor extracted, because
  the router needs about 48 GB. Their figures are estimates from
  global routes, whose transitions were up to 1.48 times shorter than
  extraction's on some nets.
- No detailed routing or sign-off ran on the new global-route result,
  so its extracted transitions are not known.
