=====================================================
R10: rebuild from an empty build folder to sign-off
=====================================================

.. sectnum::

Run
===

Run R10 is ``make signoff`` on a clean checkout of 69f9d84 with an empty
build folder, ``FLOW_CORES=12``, ``SIGNOFF_THREADS=12`` and
``SIGNOFF_ARGS=--record``. No stage was reused. The flow, constraints,
RTL and ECO script are those of b3d7be2, which R8 signed off from a
build folder that earlier runs had filled stage by stage
(``r8_signoff.rst``). The later commits change documents and the
hand-off views only.

The following table gives the stages and their end times. The run
started at 11:49 and nothing else ran on the machine.

=====================================  ========  ==============
Stage                                  Ended     Length
=====================================  ========  ==============
grade and synthesis                    11:55     6 min
floorplan, macros, grid, pins          11:57     2 min
global placement with scan stitching   12:11     14 min
resize and detailed placement          12:15     4 min
clock tree and second hold pass        12:32     17 min
global route                           12:46     14 min
detailed route (pin access, 3 passes)  14:36     1 h 50 min
ECO repair and placement               14:46     10 min
ECO reroute (pin access, 1 pass)       15:28     42 min
fill, final stage and GDS merge        15:44     16 min
``tests/signoff.sh``                   16:43     59 min        
=====================================  ========  ==============

The detailed router's pin access took 15 minutes and its three passes
36, 44 and 20 minutes, against 11, 52, 77 and 33 minutes in R5, which
shared the machine with CI runs. The router peaked at 47.8 GB, so the
64 GB swap file was needed again.

Results
=======

The router's own counts are those of R5 and R8 at every step, and the
layout figures are R8's to the last digit::

    [INFO DRT-0199]   Number of violations = 33185.    (pass 0)
    [INFO DRT-0199]   Number of violations = 3423.     (pass 1)
    [INFO DRT-0199]   Number of violations = 1884.     (pass 2)
    [INFO DRT-0199]   Number of violations = 1527.     (ECO reroute)

    standard cells                       148871
    utilization, cells                     44.8 %  cells / (core - macros)
    slow    clk      register    22891    363.8    427.2    480.4    116.6
    fail: 2346 trunk wire pieces lie outside M5 to M7 beyond pin access

The sign-off command ended with::

    SIGNOFF OPEN ofe (not signed off): 23 passed; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  scan_shift (701 s)
    PASS  xprop (1 s)
    FAIL  clock_layers (8 s, see build/signoff/own/clock_layers.log)
    PASS  figures (136 s)

This is R8's verdict. The slack check passed all 36 of its items, so
setup and hold are met in both modes at SS, TT and FF. The exact worst
slacks of R10 were not read out, and the table of the runs marks them as
met. The open items repeat R8's counts: 202, 67 and 60 data pins over
75 ps at SS, TT and FF (worst 359 ps at ``u_axis_in/_3902_/C``), 24
clock pins over 45 ps at TT (worst 86.1 ps), 633 end-of-line keep-out
markers on M2 and 307 metal spacing markers on M3 in the routing check,
and 2,346 trunk pieces below M5 in the clock-layer check. The sign-off
command took 59 minutes, the routing check setting the length.

Misses
======

Every miss stands in ``signoff/pending`` with R8's figure, which R10
repeats. The GDS and the hand-off views of R8 can therefore be rebuilt
from the committed files alone. The layout picture of R8 was not
drawn again.
