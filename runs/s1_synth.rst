==================================
S1: first synthesis, cells by unit
==================================

Run
===

Synthesis of the full RTL at LANES = 5 by ``make synth`` (ORFS with the
graded SS Liberty, LVT first and SLVT allowed, hierarchy kept), counted by
``flow/cells_by_unit.py`` on ``1_synth.odb``. The counts include every cell
of a unit's hierarchy, buffers and tie cells too.

=================  =======  ======  =====  ==========  ======  =======
Unit               Cells    Plan    Ratio  Area (um2)  Flops   SLVT %
=================  =======  ======  =====  ==========  ======  =======
Input port         2,586    1,500   1.72   327.0       548     18.9
Census             12,108   6,000   2.02   1,660.7     3,196   17.3
Seed               3,769    2,500   1.51   657.4       1,330   21.0
Cost array         32,487   17,000  1.91   4,565.8     4,279   9.4
Refinement         56,967   15,000  3.80   7,366.6     8,246   12.6
Output packer      1,456    800     1.82   181.0       283     24.5
Tile control       8,576    4,500   1.91   1,425.8     4,120   0.8
Registers          756      1,500   0.50   91.9        130     39.3
Wrappers, top      260      n/a     n/a    23.2        6       n/a
Total              118,965  50,000  2.38   16,299.3    22,138  12.2
=================  =======  ======  =====  ==========  ======  =======

Diagnosis
=========

The block is 2.4 times the estimate of about 50,000 cells. It stays under
the size limit of the sign-off configuration (1.5 times 100,000). Three
causes account for most of it.

1. The adders are mapped without the kit's full-adder cells (empty adder
   map, for speed), so each full adder costs about three cells. This alone
   inflates the cost array's popcount trees and the refinement multipliers.
2. The refinement unit has four sweep lanes of about 6,300 cells each, with
   8-stage multiplier pipelines, a warp unit of about 9,500 cells that makes
   a block row of gradients a cycle, and a 2,176-flop two-row line buffer.
3. The register groups that the plan counts as storage (vector banks 4,096
   flops, census line buffer 2,688 flops, cost window 2,048 flops and their
   pipelines) are flops in every unit.

LANES
=====

LANES sets the count, and 4 would come nearest 50,000 (23,564 cells in the
cost array against 26,726 at 5). At LANES = 4 a block takes 30 cycles and a
tile about 2,600, which misses the throughput of 2,048 cycles a tile. LANES
= 6 builds the same five lanes as 5. The block is therefore built with LANES
= 5, and the excess over the estimate is reported here rather than steered.

SLVT
====

12.2% of the synthesized instances are SLVT, against the limit of 32%.
