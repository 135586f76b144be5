=========================
P1: first placement at SS
=========================

Run
===

``make place`` at commit 2ee8209: synthesis S1, floorplan from the
synthesized area, scan flops swapped in before placement, timing-driven
global placement, resizing and detailed placement, 8 threads. Timing is at
SS with the aged derates, OCV and 30 ps of uncertainty, on ideal clocks with
placement parasitics.

::

    Outline: cells 16299.3 um2, macros 17556.0 um2, core 291.006 x 223.830 um, utilization 51.98%, channel 55.83 um
    Timing after global_place at SS: WNS -48.7 ps, TNS -774.9 ps
    Design area 37125 um^2 57% utilization.
    Timing after detail_place at SS: WNS -41.6 ps, TNS -552.4 ps

The following table gives the figures.

==========================  ===============  ==================
Figure                      Global place     Detailed place
==========================  ===============  ==================
WNS (ps)                    -48.7            -41.6
TNS (ps)                    -774.9           -552.4
Failing endpoints           n/a              35
Core (um)                   291.0 x 223.8    291.0 x 223.8
Utilization                 52.0%            57% after repair
==========================  ===============  ==================

The global placement of 118,965 cells took 16.5 minutes, detailed
placement with its checks 10 minutes. In CI the flow through global
placement took 28.5 minutes with other jobs running.

Worst paths
===========

32 of the 35 failing endpoints are the first pipeline registers of the four
sweep lanes (``cross_v_a``, ``cross_u_a``, ``pair_u_a``, ``pair_v_a``, bits
14 to 16). Each path starts at the gradient counter of the refinement unit,
selects the lane operands through two or three gates, and runs a 16-deep
ripple carry chain (MAJx2) into the register::

    u_refine/gradient_count[0]  ->  u_refine/g_lane[0].u_lane/cross_v_a[16]   -41.6 ps

The other three are ``m_axis_tvalid`` (-14.1 ps) and ``s_axis_tready``
(-10.0 ps) against their 450 ps output budget on ideal clocks, and one cost
lane register (-9.5 ps). The fix for the lanes is in the RTL: register the
selected operands a stage earlier, so that the carry chain starts at a flop.

Layout
======

``ofe_place.png`` shows the placement. The macros stand in their six
columns with the current-pixel macro at the north end of band A. The
refinement unit fills band A and part of the north of band B. The census
was pulled east, to the mid-height channel between columns C5 and C6, by its
writes to four reference-census banks that face band C, and the cost array
spreads over the south of bands B and C. The north-east of band C is left
almost empty. The trunk corridor in the channel holds no logic.

Not checked
===========

Hold, clock tree, routing congestion and the SLVT share after repair were
not measured in this run.
