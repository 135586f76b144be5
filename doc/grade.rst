==========================================
Helmond-OFE optical-flow engine: grade
==========================================

.. sectnum::

Design
======

The grade is the technology set-up of the block for a 15-year automotive
part. It is made at build time from the installed ASAP7 kit and only
tightens it. Three parts make it up: Liberty copies with a tighter
transition limit, derates in the timing constraints, and flow settings that
keep the clock trunks on the upper layers.

``flow/grade.py`` reads the NLDM Liberty files of the kit
(``$FLOW_HOME/platforms/asap7/lib/NLDM``) and writes the copies to
``build/grade/`` under the kit's file names, uncompressed. Delays,
constraint tables, capacitances and power are left as shipped. Nothing of
the kit is kept in the repository.

The following table lists the libraries that the grade holds. The cell
libraries are AO, OA, SIMPLE, INVBUF and SEQ with the multi-bit flops.

===============  =================  ==========  =====
Library          Flavours           Corners     Files
===============  =================  ==========  =====
cells            LVT, RVT, SLVT     SS, TT, FF  73
fakeram_256x128  typical view only  TT          1
fakeram_256x64   typical view only  TT          1
===============  =================  ==========  =====

Transition limits
=================

Slow edges age a transistor faster, so every ``max_transition`` and
``default_max_transition`` of the copies is capped at 75 ps. A limit that
is already lower stays as it is. The cap is written in each file's own time
unit, which is 1 ps in the cell libraries and 1 ns in the fakeram views.

The following table gives the limits before and after.

===================  =========  ==========================  ===========
Library              Unit       Kit limit                   Grade limit
===================  =========  ==========================  ===========
standard cells       ps         320 (default 320 or 4000)   75
fakeram macros       ns         0.227 (default only)        0.075
===================  =========  ==========================  ===========

The constraints of both modes set 75 ps on the whole design and 45 ps on
clock paths, so a tool that reads the kit's own Liberty is still held to
the same limits.

Derates
=======

Aging is a 5% late derate on every cell and SRAM delay at SS. It is set in
the constraints and not in the Liberty, because scaling the SS tables would
also lengthen the early paths that hold uses. It multiplies the 5% OCV
derate of the cells and the 10% derate that the fakeram macros carry for
their typical-only view.

The following table gives the derates that the constraints apply at each
corner.

======  ======================  ===========  ====================  ==========  ==========
Corner  Cells late              Cells early  SRAM late             SRAM early  Nets
======  ======================  ===========  ====================  ==========  ==========
SS      1.05 x 1.05 = 1.1025    0.95         1.10 x 1.05 = 1.155   0.90        1.05, 0.95
TT, FF  1.05                    0.95         1.10                  0.90        1.05, 0.95
======  ======================  ===========  ====================  ==========  ==========

The constraints take the corner role from the variable ``SIGNOFF_ROLE``. A
flow session that does not set it takes the SS values, because one session
may hold several corners and a derate can't differ between them. Timing
through the macros rests on their typical view, so every figure that
includes a macro path is an estimate.

Clock trunks
============

Every clock net from the root to the last buffer level is routed on M5 to
M7, the upper signal layers, for their lower resistance over the life of
the part. This is a flow setting and not part of the Liberty.
The flow holds clock nets to these layers (``MIN_CLK_ROUTING_LAYER = M5``
and ``MAX_ROUTING_LAYER = M7``), and the block plan, section Clock tree and
power grid, adds a rule of double spacing on them. The
``clk`` and ``reg_clk`` pins are on M6, so each root net starts on a trunk
layer.

Check
=====

``tests/check_grade.py`` compares every copy with the kit file of the same
name and fails on any of the following:

* a copy that is missing, or can't be read,
* a cell, pin, bus or timing arc added, removed or reordered,
* a delay, transition or constraint table entry below the kit's value,
* a limit looser than the kit's (``max_*`` higher, ``min_*`` lower),
* a transition limit above 75 ps in the file's own unit,
* any other value that differs from the kit.

The grade is built and checked as follows. Both scripts use four processes
unless ``--jobs`` is given.

.. code-block:: sh

   python3 flow/grade.py
   python3 tests/check_grade.py
