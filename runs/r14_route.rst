=====================================================================
R14: settings taken at the header transfer, clock transition at SS
=====================================================================

.. sectnum::

Run
===

Run R14 rebuilds the block from synthesis on the RTL of f69cb16 with the
flow of 0cfc231, in an empty build folder, at ``FLOW_CORES=12``. Timing
from the flow's own sessions is at SS for setup and FF for hold, and
SRAM timing rests on the macros' typical-only views and is an estimate.

The following table lists the changes against R13.

==========================================  ========  ==================================================
Change                                      Commit    Reason
==========================================  ========  ==================================================
LAMBDA and ALPHA2 sampled at each beat's    f69cb16   a header that waited in the input buffer took
transfer, HEADER loaded as the header                 the values that stood when it left the buffer
enters the input buffer
no register access during a port reset,     f69cb16   the core made an access with the idle bus in
and none for a request from before it                 every cycle of 10 to 15 cycles after the reset
clock drivers sized to 36 ps at SS in the   0cfc231   OpenSTA does not apply the SDC's clock-path
tree stage and to 44 ps in the ECO                    limit, so no stage held clock pins to 45 ps at
                                                      SS (R13's tree: 118 pins over 45 ps, 76.3 ps)
==========================================  ========  ==================================================

Function
========

Run F6 is ``signoff run --only lock,design,bench,coverage,mutants`` on
446c12b, which holds the RTL of f69cb16 and the bench with three new
checks: the settings run sends a tile row with the output held and
rewrites LAMBDA and ALPHA2 while a header waits in the buffer, and again
at the output's own pace (cases ``header_settings`` and
``header_pace``), the port-reset run puts a write on the idle bus as the
request falls, and the test-mode run raises a write and a read while
``test_mode`` is high. On the RTL of c846a88 the settings run failed with
HEADER at 0x18000d and tile 4 computed with the new values, and the
port-reset run read LAMBDA as 0xB. On f69cb16 both pass.

The first mutant run on f69cb16, before the test-mode check, had a sixth
survivor (the reset bypass of the port's core-side reset stuck at 1 in
test mode), which the test-mode check kills on a hand-mutated copy. F6
kept the five survivors of F5.

======================  ==========  ==========
Figure                  F5          F6
======================  ==========  ==========
lines covered           99.6%       99.6%
branches covered        99.5%       99.6%
mutants killed          28 of 30    28 of 30
control mutants killed  17 of 20    17 of 20
cycles a tile           1,766.5     1,766.5
======================  ==========  ==========

Clock transition at SS
======================

The tree stage reads every pin of the clock nets with placement
parasitics at SS, and a net with a pin over 36 ps gets the next drive
strength of its driver, in up to 8 rounds before the delay-chain balance
and again after it. A first tree stage that sized only after the balance
gave the same rounds and was stopped in its timing repair to try
splitting the nets that the largest driver could not hold, on scripts
that were not committed. Trial R14a cut such a buffer-driven net in
halves, each buffer at the centre of its half, and put a buffer after
such a clock gate. Trial R14b cut only buffer-driven nets. Both were
stopped, because each cut moved load onto the net above and the worst
clock net rose over the rounds instead of falling (R14a: 73.7, 98.6 and
102.9 ps in rounds 6 to 8; R14b: 102.9, 101.4, 100.6 and 123.6 ps in
the second pass). A buffer after a clock gate also adds a stage to that
gate's registers alone. R14 sizes only.

The following lines are the tree stage's own, first pass ahead of the
balance::

    Clock slew round 1: 105 nets over 36.0 ps, worst 89.3 ps, 105 drivers resized
    Clock slew round 2: 62 nets over 36.0 ps, worst 82.8 ps, 53 drivers resized
    Clock slew round 5: 31 nets over 36.0 ps, worst 74.9 ps, 15 drivers resized
    Clock slew round 6: 27 nets over 36.0 ps, worst 73.9 ps, 0 drivers resized

After the balance the second pass ended with 28 nets over 36 ps at
their largest drivers, worst 73.6 ps on ``clknet_5_4_0_clk_root_regs``
(BUFx24). Nine of them are over 45 ps: three nets of the ungated tree
below the raise step (``clknet_5_4_0``, ``5_27_0`` and ``5_13_0`` of
``clk_root_regs``, 73.6, 51.9 and 49.0 ps) and six clock gate outputs
that one ICGx5 drives over a long net (``u_cost_array/current_clk[2]``,
``[3]`` and ``[0]``, ``u_cost_array/window_clk``, ``u_refine/line_clk``
and ``u_refine/lane_clk``, 60.8 to 45.7 ps).

Layout
======

The tree stage inserted 10,139 hold buffers and 7 more in its second
hold pass (R13: 8,758), and both passes ended with setup and hold met on
placement parasitics. Setup read -88.2 ps before the repair (R13:
-68.2 ps).

The global route ended with no overflow on 1,233,873 um of wire (R13:
1,210,143 um), +5.0 ps of setup and +10.0 ps of hold, and three pins
over 75 ps, all clock buffer inputs::

    u_refine/g_fetch_cur[1].u_gate/clkbuf_raise_6986013/A   75.00  154.59  -79.59 (VIOLATED)
    clkbuf_0_u_refine/g_fetch_cur[2].row_clk/A               75.00   95.88  -20.88 (VIOLATED)
    u_refine/u_data_cur_gate/clkbuf_raise_6886012/A           75.00   86.34  -11.34 (VIOLATED)

The first and third are loads of ``u_refine/delaynet_39_clk``, which a
BUFx24 delay buffer at (79.1, 163.1) um drives to three raise buffers at
(119.2, 191.7), (53.9, 193.3) and (98.3, 132.3) um. The tree stage read
it at 44.4 ps on placement parasitics.

Detailed routing took 2 h 45 min at 12 threads, with a peak of
47.8 GB, and ended clean on 985,538 um of wire (R13: 966,371 um, 1 h
15 min). The violations after each pass follow.

=====  =======  =======  =======  ====  ====  ====  ====
Run    0        1        2        3     4     5     6
=====  =======  =======  =======  ====  ====  ====  ====
R13    33,660   3,644    2,025    32    4     4     0
R14    21,178   2,935    1,668    69    8     7     7
=====  =======  =======  =======  ====  ====  ====  ====

A seventh pass of R14 ended with 0 violations.

Clock pins at SS on the routed block
====================================

``flow/clock_slew.py`` ran on the detailed-routed database with the
ECO stage's extraction (``5_2_eco_before.spef``), before the ECO's
repair, at 2 threads, outside ``tests/signoff.sh``. It read 31,483
pins on 3,357 clock nets::

    clock pins               31483
    pins over 45.0 ps            34
    worst transition          92.6 ps  u_refine/g_fetch_cur\[1\].u_gate/clkbuf_raise_6986013/A
    FAIL  34 clock pins over 45.0 ps at SS, worst 92.6 ps

The following table gives the nets of those pins.

=========================================================  ====  ==========
Net                                                        Pins  Worst (ps)
=========================================================  ====  ==========
``u_refine/delaynet_39_clk``                               2     92.6
``u_refine/g_fetch_cur[2].row_clk``                        1     62.4
``u_cost_array/current_clk[2]``                            5     46.3
``clknet_1_0__leaf_u_ctrl/gen_back_row[0].row_clk``        3     45.6
``clknet_5_4_0_clk_root_regs``                             14    45.2
``clknet_5_13_0_clk_root_regs``                            9     45.1
=========================================================  ====  ==========

No routed SS figure of R13 exists to compare with. Its tree stage had
118 clock pins over 45 ps at SS on placement parasitics, against 9
nets over 45 ps in R14's.

ECO
===

The ECO stage's extraction of the routed block read -3.6 ps of setup at
SS (TNS -4.3 ps), +20.3 ps of hold at SS and +0.6 ps at FF, and 72 pins
over 75 ps (R13: +10.4 ps, +1.4 ps at FF, 63 pins). Its clock pass
resized one driver and ended with 5 nets over 44 ps at their largest
drivers, the worst still ``u_refine/delaynet_39_clk`` at 92.6 ps::

    Clock slew round 1: 6 nets over 44.0 ps, worst 92.6 ps, 1 drivers resized
    Clock slew round 2: 5 nets over 44.0 ps, worst 92.6 ps, 0 drivers resized
    ECO repaired: setup WNS 0.4 ps (SS), TNS 0.0 ps, hold WNS 20.3 ps (SS) 0.6 ps (FF), 0 setup and 0 hold endpoints, 1 slew and 0 capacitance violations
    ECO cells added or resized: 54, held in place: 152437

The ECO session reads 55.1 ps on ``clknet_5_4_0_clk_root_regs`` where
``flow/clock_slew.py`` read 45.2 ps on the same database and SPEF. The
ECO session holds both corners and estimates the nets that it changes,
and the difference was not traced. Its global-route estimate after
legalization read -12.9 ps of setup, and 89 nets were handed to the
reroute.

Not done
========

The ECO's reroute of 89 nets and its extraction, the final stage, the
views and the sign-off run of R14 have not completed, so R14 has no
sign-off figure. The SS clock check's planted
fault (``clock_slew_weak_driver``) has not been run, since it needs a
final database. The check itself was seen to fail on the synthesized
netlist without a tree and on the routed block above.
