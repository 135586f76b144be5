================================
Helmond-OFE: design review table
================================

.. sectnum::

Findings
========

The plan was reviewed before design work against the requirements, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix taken into the specification (or the reason for
none) and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A textured tile moved by (5, 0). The search finds u0 = 5 and It is 0
       after warping, but an update that counts Ix u0 again gives u = 1.
     - serious
     - The data term acts on the increment (mean - u0). The back holds its
       vector bank from pass 1 to the end of sweep 4.
     - Bench run ``translate``: integer and sub-pixel translations against
       the model and against the true motion within the case's tolerance.
   * - DR-2
     - Last tile of a row with the output held back 1,200 cycles. The next
       row start loads three stripes into the pixel ring while pass 1 of that
       tile still reads it.
     - serious
     - A load never writes a ring slot or current-pixel half that an earlier
       pass 1 still reads, and ``s_axis_tready`` stays low until it ends.
     - Bench run ``stall`` (two rows, ``m_axis_tready`` low for 1,200 cycles
       near the end of row 1, output equal to the unstalled result) and the
       slot-ownership assertion in the tile control.
   * - DR-3
     - First frame at the coarsest level. No seed is present in the first
       tile of a row, so a block scores no candidate.
     - serious
     - The previous-frame seed is the zero vector when those vectors are
       absent.
     - Bench run ``core_reset`` (case noseed after a core reset, against the
       model). The four-state run is part of the full sign-off pass.
   * - DR-4
     - Block (0, 0) with its seed clamped at the window edge. Pass 1 samples
       column -1, which lies in the ring slot being loaded.
     - serious
     - Pass 1 clamps every sample coordinate to the window, and the model
       does the same.
     - Bench run ``gaps``: case corner, motion (-31, -15), played three
       times, under random ``s_axis_tvalid`` gaps in 30% of the cycles
       from two seeds and under gaps in 41 of every 97 cycles, each time
       equal to the model. Bench run ``translate`` plays case far_corner,
       motion (31.5, 15.5), whose blocks sample past window column 95
       and row 63.
   * - DR-5
     - A synchronous reset with a clock gate closed. The packer's valid flag
       never sees the reset.
     - serious
     - Every clock gate is open while its domain's reset is asserted. State
       machines, counters and valid flags run on ungated clocks.
     - The four-state Icarus run and gate simulation from all ones, in the
       full sign-off pass.
   * - DR-6
     - A register read with ``rst_n`` pulsed just after the core raised its
       acknowledge. The host reads 0, or the access repeats.
     - serious
     - The handshake's core side resets from ``reg_rst_n``, its read-data
       register has no reset, a taken access completes, and new requests
       wait while the core is in reset.
     - Bench run ``registers``: reads and writes with ``rst_n`` pulses of 1
       to 20 cycles placed 0 to 2 ``reg_clk`` periods after the request.
   * - DR-7
     - The schedule counted 8 current signatures a cycle into one
       single-port macro and took a row start at the input rate.
     - minor
     - Schedule restated: load 580, row start about 560 more, period
       max(load + search, back).
     - Bench run ``workload`` (``FIGURE tile_cycles``).
   * - DR-8
     - ``test_mode`` had no function, so it was an unread input.
     - minor
     - ``test_mode`` bypasses the reset synchronizers and holds
       ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` low.
     - Bench run ``test_mode``. ``signoff run --early`` on the placed
       database of commit 054b549 passes constrained (19 items), exceptions
       (3) and sdc (23), with ``test_mode`` under case analysis in both
       modes. In runs R4 and R8, ``make signoff`` on the routed netlist,
       structure (with ``reg_wdata`` bits 31:16 listed as unread, since
       no register field above bit 15 is writable), constrained,
       exceptions and sdc pass.
   * - DR-9
     - Alpha^2 written as 0 over a flat area gives w = 1/0. An 8-bit It and a
       linear w cannot hold their ranges.
     - minor
     - Alpha^2 is at least 1. It has 9 bits and w is a small float in the
       gradient word.
     - Bench run ``edge`` (ALPHA2 written 0, an edge between 230 and 30).
   * - DR-10
     - Scaling the SS Liberty by 1.05 for aging also lengthens early paths,
       so hold at SS reads better than it is.
     - minor
     - Aging is a late-only SDC derate at SS. The grade only caps
       transitions.
     - The grade's own check. The sdc derate items of ``signoff run
       --early`` on the placed database of commit 054b549 pass in both
       modes at SS, TT and FF. In runs R4 and R8, ``make signoff`` on
       the routed block, sdc (23 items) and corners (11) pass. In R8
       hold is met at SS (+23.0 ps), TT and FF (+1.2 ps) with the
       aging derate on late paths only.
   * - DR-11
     - The census and the tile control do not fit their first estimates, and
       the adder trees may need buffers.
     - minor
     - Census 6,000 and tile control 4,500 cells in the plan.
     - Per-unit cell counts of every synthesis, in the run records.
   * - DR-12
     - A clock pin on M4 starts the root net below M5.
     - minor
     - ``clk`` and ``reg_clk`` are placed on M6.
     - The floorplan check in CI (pin layers). ``flow/clock_report.py``
       fails on an unrouted database and on one with a trunk stub on M2. On
       run R4's routed database it fails on 2,184 trunk pieces on M2 to
       M4 outside the buffers' pin access (783 um of trunk wire below
       M5, 281 um of it pin access), and on R8's on 2,346 pieces (860 um
       below M5, 278 um of it pin access, against 17,384 um on M5 to
       M7), which is open. On run R11's routed database before its ECO
       it fails on 2,337 pieces, nine in ten of them jogs under 0.6 um in
       the via stacks beside the tree's buffers. On run R12's routed
       database it fails on 2,660 pieces on 982 trunk nets, and on run
       R13's on 2,697 pieces on 1,052 trunk nets, which is open.
   * - DR-13
     - The size limit of 100,000 cells lets synthesis hold up to 150,000.
     - not taken
     - None. The cell count is an estimate, steered by LANES and counted
       per unit.
     - Per-unit cell counts of every synthesis, in the run records.
   * - DR-14
     - A ramp of 10 grey levels a pixel, alpha^2 = 1 and a block vector 0.5
       pixel off. Central differences over two pixels, not halved, give
       Ix = 20 and a sweep 1 correction of 0.25 pixel, and leave no bits for
       w in the gradient word.
     - serious
     - Ix and Iy are half the difference of their two samples (8 bits
       signed), It has 9 bits and w is a 7-bit code. The specification had
       this before the RTL.
     - Model tests of the ramp (correction 7/16 pixel) and of the gradient
       ranges on 0/255 steps. Bench run ``translate`` plays case ramp.
   * - DR-15
     - A core reset after 200 of the 357 beats of a tile in mid-row, with
       the stream source not reset. The engine takes the next beat as a
       header, or waits for a row start that the host does not know to send.
     - serious
     - After a core reset the input port accepts and discards beats until a
       header with row_start set, and STATUS.resync shows it. A tile with a
       wrong beat count is not realigned, and the host recovers by a core
       reset.
     - Bench run ``resync`` (868 beats discarded, STATUS read during the
       discard, output from the next row start equal to the model).
   * - DR-16
     - LAMBDA and ALPHA2 written while tile N is searched. Tile N gets the
       old lambda and the new alpha^2, and the split moves with the clock
       crossing.
     - serious
     - Both are captured when a tile's header is taken, and alpha^2 travels
       with the tile to the back stage.
     - Bench run ``settings``: writes during the search of a tile and during
       its load, both taking effect from the next tile.
   * - DR-17
     - Pass 1 reads and census writes meet on one single-port pixel macro
       when a load starts under pass 1 of the tile before.
     - serious
     - None needed. The census write wins, the top returns the grant low,
       and pass 1 repeats the read.
     - Assertions on the repeated read in the top, seen to fail on a copy in
       which pass 1 ignores the grant. A probe in a scratch build counted 573
       refused reference-pixel reads and 1,278 refused current-pixel reads
       in run ``workload``, with the output equal to the model. The probe is
       not part of the bench, which may not reach inside the design.
   * - DR-18
     - A clock insertion of 300 ps taken from the 450 ps output budget
       leaves under 100 ps for the output path, and inputs with a minimum
       delay of 0 need 300 ps of hold delay.
     - not taken
     - The case counts the budgets from the ``clk`` pin. The interface
       specification counts them from the mean clock arrival at the block's
       registers, to which the chip balances its own tree, and the stream
       port registers are clocked within 30 ps of that mean.
     - The port budgets and the port-register clock check of the sign-off
       timing run, at every corner. On the tree of run R1 (placement
       parasitics, SS) the output registers are clocked at 386 to 455 ps
       against a mean of 448 ps, but the stream input registers at 382 to
       445 ps, up to 66 ps early. Since run R2 the clock tree stage puts
       a buffer in front of each port flop more than 15 ps early, one
       stage a round. On R2's tree (placement parasitics, SS) the
       earliest went from 49.7 ps to 14.3 ps before the mean in three
       rounds (38 buffers). On run R11's tree (placement parasitics)
       the 457 port registers on ``clk`` lie between 14.8 ps before and
       9.7 ps after the mean at SS, 10.7 and 8.9 ps at TT, and 9.2 and
       9.1 ps at FF. R11's sign-off found the first flop of scan chain 6
       56.6 ps early at SS, and the step counts the scan ports since
       run R12. On R12's routed block the 467 port registers on ``clk``
       lie between 7.5 ps before and 16.6 ps after the mean at SS, and
       its sign-off port-register check passes at every corner. On run
       R13's routed block, rebuilt from an empty build folder, they lie
       between 8.0 ps before and 15.3 ps after the mean at SS, and the
       check passes at every corner, which closes the case.
