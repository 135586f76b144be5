# Helmond-OFE

Helmond-OFE is the dense optical-flow engine of a front-camera ADAS
processor: one flat block, `ofe`, on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V,
100 C, aged). The host sends 32x32-pixel tiles of a three-level pyramid over
a 128-bit AXI4-Stream input. For every tile the engine computes census
signatures, searches three seeds of every 4x4 block on a 5x5 grid with five
cost lanes, fits a sub-pixel offset, warps the reference, runs four Jacobi
sweeps of a Horn-Schunck update and returns the per-pixel flow (u, v) on a
64-bit AXI4-Stream output. Thirteen single-port SRAM macros hold the census
window, the pixel rings, the flow ping-pong and the gradients.

![Routed block, run R17](runs/ofe_r17.png)

The picture shows the routed block of run R17 after its ECO, with its
standard cells coloured by unit: refinement red, cost array green, census blue, seeds
orange, tile control purple, input port cyan, output packer magenta,
register port light green, SRAM macros dark grey.

## Status

The block is **not signed off**. The figures below describe run R17
(`runs/r17_route.rst`), which is `make signoff` in a clean clone of
5b68049 on the RTL of b0994d4, on a machine of 47 GB. Make reused the
stages up to placement from run R16's build folder, whose input hashes
matched, and the tree stage from a trial `make cts` on the same inputs,
and it ran the global route, the detailed route, the ECO with its
reroute, the final stage, the views and the sign-off run in one piece
(4 h 25 min). The detailed router ran on jemalloc and peaked at 43.0 GB,
and the ECO's reroute at 43.7 GB.
The reroute stopped on no pin without an access point, so the recipe's
retry after DRT-1231 did not run. Commits f69cb16 and b0994d4 mend
three faults of the RTL of R13 and earlier runs (tile settings taken
when a header leaves the input buffer, register accesses on the idle
bus after a port reset, and STATUS reading idle for a cycle between a
tile's search and its pass 1), and the bench shows each fault on the
old RTL and passes on the new one (runs F6 and C27).

R17's tree stage gives a gated group that placement split in two
clusters a second clock gate, and it balances the early groups again
after its clock passes. Its ECO sizes data drivers on the extracted
wires, and takes raise buffers out below each clock repeater it adds.
Against R16, the register skew at SS fell from 137.9 to 72.8 ps (R13:
71.5 ps), the port registers moved from 22.8 ps before and 35.3 ps
after the mean to 11.6 ps before and 19.6 ps after, within the plan's
30 ps, and every clock pin is within 45 ps at SS (worst 44.4 ps). Data
transition got worse: the ECO's own slew repair left 42 um nets on
BUFx2 buffers in the warp unit, and 17 pins are over 75 ps at SS, 3 at
TT and 2 at FF (worst 125.3 ps).

The first sign-off run, inside the make run, ended `SIGNOFF FAIL ofe
(not signed off): 26 passed; failed: electrical, rebuilt`, with routing,
DRC and LVS clean and setup and hold met in both modes at SS, TT and
FF. The views differed because the block changed, and data transition
at TT and FF had no pending rows. Commit c61b18c commits R17's views
and those rows, and the command run again on it ended
`SIGNOFF OPEN ofe (not signed off): 28 passed; open: electrical`. What remains open is data transition and the
project's own clock-layer check (2,864 pieces). The scan shift
simulation, the four-state reset run, the clock transition at SS and
the layout figures pass. The installed OpenSTA does not apply the
SDC's clock-path limit, and the sign-off command checks the 45 ps clock
limit at TT only, so `flow/clock_slew.py` measures every clock pin at
SS. Every figure below names its run, whose commit and record are in
`runs/README.rst`.

The RTL was frozen at commit db48349 (its `rtl/` tree), which R1 to R13
build. Commit f69cb16 changes the input port, the register port and the
top for two faults that the bench shows on db48349 (the tile settings
and HEADER are taken at the header's transfer, and no register access
is made during a port reset), and commit b0994d4 changes the tile
control and the top so that front busy covers a tile from its header's
transfer until its vectors move to the back bank. R15 to R17 build both. An
RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile, a load of 48.9% for an 8 MP, 30 fps camera | F4, R17 sign-off |
| Setup at SS, aged, with OCV | met | +5.5 ps in mode func, extracted; met at TT and FF and in mode shift (R16: +1.3 ps; R13: +10.7 ps) | R17 sign-off |
| Hold at SS and FF | met | +20.3 ps at SS, +15.9 ps at TT, +5.8 ps at FF, extracted, in both modes (R16: +23.3, +16.7 and +4.8 ps; R13: +21.9, +16.6 and +8.1 ps) | R17 sign-off |
| Cells | about 50,000 | 119,905 at LANES = 5 on the RTL of b0994d4, 153,284 standard cells routed (S4 on f69cb16: 120,410; S3: 119,226; R16: 150,569 and R13: 149,989 routed) | S5 (R15 to R17 synthesis), R17, S4, S3, R16, R13 |
| SLVT share | at most 32% of instances | 10.62% of the standard cells on the routed database (R16: 10.89%; R13: 9.09%) | R17 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52%, die 296.0 x 228.7 um (67,699 um2); 45.9% of the core outside the macros routed | R17 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | routed, extracted, own figures: register insertion 413 to 486 ps (mean 439) and 72.8 ps skew at SS, mean 327 ps and 58.5 ps skew at TT, mean 276 ps and 52.7 ps skew at FF; port registers 11.6 ps before to 19.6 ps after the mean at SS, all within 30 ps at every corner; 10,072 hold buffers (R16: 137.9 ps skew at SS, port registers up to 35.3 ps after the mean; R13: 71.5 ps skew at SS) | R17 |
| Max transition | 75 ps data, 45 ps clock | data pins over 75 ps in both modes: 17 at SS, 3 at TT, 2 at FF (worst 125.3 ps at SS, `u_refine/u_warp/wire98129/A`; R16: 5 at SS, worst 98.5 ps; R13: 2, worst 81.1 ps); clock pins: none over 45 ps at SS, worst 44.4 ps (extracted, `flow/clock_slew.py`; R16: 3 over, worst 49.6 ps), none over 45 ps at TT | R17 sign-off |
| Clock routing M5 to M7 | every clock net to the last buffer level | 1,205 trunk nets: 17,372 um on M5 to M7, 1,321 um on M2 to M4 (480 um of it pin access), with 2,864 pieces outside pin access, so the clock-layer check fails (R16: 3,243 pieces; R13: 2,697) | R17 |
| Static IR drop | at most 2% a rail | 0.94% on VDD, 1.45% on VSS at 141.2 mW, an estimate (typical corner, SRAM power as the specification states it; R16: 0.90% and 0.94%; R13: 1.17% and 1.48%) | R17 sign-off |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.6% of branches on the RTL of b0994d4 (f69cb16: 99.6% and 99.6%; R13's RTL: 99.6% and 99.5%) | C27 (F6, F5, R13 sign-off) |
| Scan | eight chains, seven balanced on clk, one on reg_clk | seven chains of 3,277 or 3,278 flops on clk, 38 on reg_clk; all 8 shift a pattern through on the routed netlist | R17 |

## Open items

Every miss of R17's sign-off run stands in `signoff/pending` with its
figure. The main ones follow.

- Data transition: 17 pins over 75 ps at SS, 3 at TT and 2 at FF, in
  both modes, worst 125.3 ps at `u_refine/u_warp/wire98129/A` (R16: 5
  pins at SS, worst 98.5 ps; R13: 2, worst 81.1 ps). Most lie in
  `u_refine/u_warp` on BUFx2 buffers that the ECO's slew repair placed
  at both ends of 40 um hold-chain nets, whose new nets it estimated
  with no route. The sizing step that R17 added runs before those
  buffers exist. Running the repair inside an incremental global route,
  or sizing after it, has not been tried.
- Clock layers: 2,864 trunk wire pieces below M5 outside pin access on
  R17's 1,205 trunk nets (R16: 3,243 on 1,384; R13: 2,697 on 1,052).
  The router drops from M5 at the first M4 track of each pin's routing
  cell whether or not other nets are present (runs L1 and L2), guides
  without M2 to M4 stopped the router (L3 and L4), and a trunk pass of
  its own with M2 to M4 kept out cut the pieces by 62% on a window (L6
  and L7) but has not run on the whole block.
- Clock tree against the plan: 72.8 ps skew and 439 ps mean insertion
  at SS in R17, against 30 ps and about 300 ps. The skew lies 1.3 ps
  over R13's 71.5 ps at SS, and the ungated tree's own spread has not
  been traced. The plan's trunk is not built, and the specification has
  not been changed.
- Thin margins: setup +5.5 ps at SS and hold +5.8 ps at FF on
  sign-off's extraction in R17, and 10 hold endpoints 2.8 ps short at
  FF in the flow's own ECO session after the reroute.
- The router keeps every worker of a batch, up to 1,024 clips, until the
  batch ends, so on jemalloc it still peaked at 43.0 GB in R17's
  detailed route and 43.7 GB in its ECO's reroute, which leaves about
  3 GB of a 47 GB machine to the rest. The flow's retry of
  the ECO's reroute after DRT-1231, which clears the pin's net and
  routes again, has not yet run, because no reroute since R15 stopped
  there.
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- Five mutants survive the bench. Each is traced to behaviour that no
  port shows at LANES = 5 (`runs/f5_function.rst`).
- No release has been made, since `signoff run --release` needs nothing
  open. The integration notes (`doc/integration.rst`) and the release
  notes (`doc/release.rst`) describe R17, and the hand-off views in
  `views/` are R17's.

## Test command

```
make ci
```

It runs the model's self-tests, the check that `tests/cases` equals a fresh
run of the case generator, a Verilator lint, the four-state reset run
(Icarus), `signoff run --only lock,design,bench,coverage,mutants`, the
grade and its check, the flow through global placement (with the scan
chains stitched), `signoff run --early` on the placed database and the
floorplan and scan check. `.ci/run` installs the Debian packages it uses
and calls it. CI runs C18 to C25 took 15.0 to 22.7 minutes, and C26
to C30, beside a layout run, 25.6 to 40.2 minutes. C31 and C32, on 5b68049 and 2afad96, took 19.5 and 22.7 minutes.

Each of the project's own checks is registered in `signoff/ofe.toml` as
a fault with a planted bad input (`tests/faults`), which the sign-off
command plants and expects to fail at a release (`signoff run
--release`). The grade, case, four-state and floorplan faults were seen
to fail. The scan-shift fault was seen to fail on the placed netlist
only, and the clock-layer fault can be judged only once the clock-layer
check passes on the routed block, which it does not yet. The layout
figures fault removes the SRAM leakage from the graded Liberty. On
R12's routed block the script stopped at the slow corner with exit code
2 and wrote no report, in a run outside the sign-off command on a copy
of the grade folder. The clock-slew fault swaps the clock leaf buffer
with the most registers for a BUFx2. It has not been run. Its check
passes on R17's routed block, so the fault can now be judged there.

`make signoff` rebuilds the block to GDS wherever a stage's inputs
changed (each stage is stamped by the hash of its inputs), then runs
`tests/signoff.sh`: `signoff run signoff/ofe.toml` and, beside it, the
scan shift simulation of the final netlist (`tests/scan`), the four-state
run (`tests/xprop`), the clock-layer and Vt report (`flow/clock_report.py`),
the clock pin transition at SS (`flow/clock_slew.py`) and the layout
figures (`flow/figures.py`). It takes hours and runs
outside CI. `SIGNOFF_THREADS` sets the command's cores and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The detailed router
keeps every worker of a batch until the batch ends, and it runs on
jemalloc, which returns that memory after each batch. It peaked at
43.0 GB in run R17's detailed route and 43.7 GB in its ECO's reroute,
at 12 threads (R16: 43.8 GB), so `make detail-route` and `make eco` stop
unless memory and swap together reach 45 GB.

`make views` writes the hand-off views of the routed block to
`build/views`: the Liberty model of each corner (SS, TT and FF, mode
func, each from a session of its own), the LEF abstract, the netlist
with and without supply pins, the SPEF, the GDS and the SDC of both
modes with the port delays resolved. The written SDC carries the slow
corner's derates, aging included, and run R8's views took about 6
minutes. The LEF and the three Liberty models are committed
in `views/`, written from run R17's routed block, and `make signoff`
writes the views first so that the sign-off command can compare the two.

Other targets: `make bench` (the function checks alone), `make xprop`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make
global-route`, `make detail-route`, `make eco` (repair on the routed
database and reroute of what it changed), `make route`, `make final`,
`make early`, `make floorplan-check`, `make cases` (regenerate the test
cases).

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Python 3.11 and KLayout's Python module
(`$PYTHON_EXE`, for the layout picture only), Icarus Verilog (the
four-state run, the scan shift simulation and the unit benches in
`tests/unit`) and Debian's `libjemalloc2`, which the detailed router and
the ECO's reroute run on.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the block plan (specification, load analysis), interface, integration notes, release notes, design review table, grade |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test cases generated by the model |
| `tests/unit/` | unit benches of the RTL units |
| `tests/faults/` | planted faults of the own checks |
| `tests/scan/`, `tests/xprop/` | scan shift simulation, four-state reset run |
| `constraints/` | SDC for modes func and shift |
| `flow/` | grade script, ORFS settings and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, run records and the layout picture |
| `views/` | LEF and Liberty of the routed block, generated by `make views` |
