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
strength of its driver. Two trials of the same stage that also split
the nets which the largest driver could not hold were stopped. Cutting
a buffer-driven net in halves and placing both buffers at their halves
moved load onto the net above, and the worst clock net rose from 73.7 ps
to 98.6, 102.9 and 123.6 ps over the following rounds. A buffer after a
clock gate would add a stage to that gate's registers alone. R14 sizes
only.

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
