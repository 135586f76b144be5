===========================================================
IR drop of R12: clock buffers crowded on two rails
===========================================================

.. sectnum::

Finding
=======

R12's static IR drop rose to 1.19% on ``VDD`` and 1.52% on ``VSS``, from
R11's 0.80% and 0.69%, while the power fed to the analysis rose by 3.6%.
The grid, the source points, the layer resistances and the analysis
script are the same in both runs. The average drop rose by 6 to 8%,
but the worst drop by 48% on ``VDD`` and 120% on ``VSS``. In each rail
the worst point now sits where R12's clock tree put several clock
buffers on one short piece of rail.

The sign-off command was not run again for this record. Everything
below is read from the IR and power outputs of R11's and R12's sign-off
runs (the voltage and current tables of each rail, the analysis logs and
scripts, and the power of each instance) and from R12's routed
database. The drop, like the sign-off power, is an estimate, because it
rests on the SRAMs' typical-only power with the specification's SRAM
power added.

The analysis logs give::

    R11  VDD  Total power : 1.32e-01 W  Average IR drop : 1.10e-03 V  Worstcase IR drop: 5.61e-03 V  Percentage drop : 0.80 %
    R11  VSS  Total power : 1.32e-01 W  Average IR drop : 1.02e-03 V  Worstcase IR drop: 4.81e-03 V  Percentage drop : 0.69 %
    R12  VDD  Total power : 1.37e-01 W  Average IR drop : 1.17e-03 V  Worstcase IR drop: 8.33e-03 V  Percentage drop : 1.19 %
    R12  VSS  Total power : 1.37e-01 W  Average IR drop : 1.10e-03 V  Worstcase IR drop: 1.06e-02 V  Percentage drop : 1.52 %

What did not change
===================

Both runs' analysis scripts differ only in the power of each instance.
They name the same 27 M9 straps of each net as sources and set the same
layer and via resistances (for example 1.268 ohm a square on M1, 0.832
on M2 and 17.2 ohm for each of V1 to V3). Every resistor of the current
tables from M2 upward is present in both runs at the same place. The
only differences lie in the M1 rail pieces and M1 to M2 vias, whose
nodes follow the cells' supply pins. The SRAM macros get their
Liberty power plus 3 mW (2 mW for the 256x64 macro) in both runs, for
example 6.10 mW for ``u_grad``.

R11's worst ``VSS`` point (``u_flow_a/wire86330``, x = 21.76, y = 217.62
um) reads 4.81 mV in R11 and 4.80 mV in R12, so the grid around it
behaves as before.

Cause on VSS
============

R12's worst ``VSS`` point is ``u_refine/u_warp/place66489`` at x = 109.19,
y = 138.24 um. That rail is the top rail of the channel between the two
macro rows, under the macros ``u_grad`` and ``u_ref_pixels_1`` (bottom
edge at y = 140.4 um). It lies exactly on the edge of their 2.16 um halo,
and the grid has no stack from M2 to M5 on it between x = 77.99 and
121.19 um, although the M5 straps cross it every 5.4 um. Every other
rail that crosses the channel has its stacks. The current table shows
the gap::

    M2-M3 stacks on VSS y = 138.24:  ... (72.594, 7.4 uA), (77.994, 22.3 uA), (121.194, 37.4 uA), (126.594, 6.9 uA) ...

Over its 43.2 um this rail piece is fed from its two ends through M1
and M2 alone, about 28 ohm for each micrometre. In R11 it carried
10.4 uW and its worst point read 2.94 mV. R12's tree put three clock
cells on it, which draw 37.2 uW between them::

    delaybuf_50_clk                              BUFx12_ASAP7_75t_SL  16.65 uW  x = 110.92  0.010598 V
    max_length86330                              BUFx6f_ASAP7_75t_SL   9.88 uW  x = 111.62  0.010147 V
    u_refine/u_compute_gate/clkbuf_raise_686336  BUFx12_ASAP7_75t_SL  10.66 uW  x =  93.64  0.009179 V

``delaybuf_50_clk`` is a delay buffer of the tree builder and drives
``max_length86330`` on the same clock branch. The third is a buffer of
the raise step at the compute gate. The first two draw 37.9 uA at 33 um
from one end of the piece and 10.3 um from the other, where the rail's
resistance to both ends is about 218 ohm, so they alone account for
about 8 mV of the 10.6 mV. The same halo-edge rail under the second
inner macro column (x = 175.19 to 218.39 um) holds 14.6 uW in R12 (R11:
4.6 uW) and reads 2.0 mV.

Cause on VDD
============

R12's worst ``VDD`` point is the raise buffer ``clkbuf_raise_45886788``
at x = 129.55, y = 4.05 um, in the lowest rows beside the input stream's
port registers, close to R11's worst point (x = 133.49, y = 3.51 um). The
rails there have their stacks every 5.4 um, so this is a current hot
spot and not a grid gap. The raise step put a chain of two BUFx12
(``clkbuf_raise_22686556`` and ``clkbuf_raise_45886788``, 11.2 and 10.1
uW) and a third one (``clkbuf_raise_46686796``, 10.1 uW) on this rail,
beside the tree buffer ``clkbuf_5_5_0_clk_root_regs`` (18.3 uW),
which moved onto the same rail from the row below. Within 5.4 um of the
worst point the rail carries 95.1 uW in R12 against 45.6 uW in R11, and
the stack at x = 132.21 um, which feeds it, carries 71.6 uA against
28.1 uA.

Before and after
================

The following table compares the two runs.

======================================================  ================  ================
Figure                                                  R11               R12
======================================================  ================  ================
power fed to the analysis                               132.5 mW          137.3 mW
average drop, VDD / VSS                                 1.10 / 1.02 mV    1.17 / 1.10 mV
worst drop, VDD                                         5.61 mV (0.80%)   8.33 mV (1.19%)
worst drop, VSS                                         4.81 mV (0.69%)   10.6 mV (1.52%)
VSS rail y = 138.24 um, x = 78 to 121 um, power         10.4 uW           48.1 uW
VSS rail y = 138.24 um, x = 78 to 121 um, worst drop    2.94 mV           10.61 mV
VDD rail y = 4.05 um, power within 5.4 um of x = 129.5  45.6 uW           95.1 uW
VDD stack at x = 132.21 um, y = 4.05 um, current        28.1 uA           71.6 uA
raise buffers (BUFx12, SLVT), count and power           none              509, 5.42 mW
======================================================  ================  ================

The raise buffers' 5.42 mW also accounts for the rise of the sign-off
clock power from 16.7 to 21.5 mW, because R12's other tree buffers,
delay buffers and dummy loads draw about 0.5 mW less than R11's.

Fix and what was not checked
============================

Two changes would address the two spots, and neither has been made or
tried. The halo-edge rail needs its stacks from M2 to M5, or its row
under the halo must be kept free of clock cells. The raise step should
spread its chains over neighbouring rows rather than stack them at one
clock pin. Both drops stay under the limit of 2%, and R12 is not changed
for them.

The following was not checked:

* No analysis was rerun, with or without the buffers, so the 8 mV share
  of the two clock cells on the ``VSS`` rail is a hand estimate from the
  rail resistance.
* Why the grid generator left the halo-edge rail without stacks was not
  traced in its code. The gap is read from the current table and the
  straps from the database.
* The drop is static at TT with the sign-off workload's activity. No
  dynamic drop and no other corner was analysed.
