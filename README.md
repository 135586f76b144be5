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

![Routed block, run R16](runs/ofe_r16.png)

The picture shows the routed block of run R16 after its ECO, with its
standard cells coloured by unit: refinement red, cost array green, census blue, seeds
orange, tile control purple, input port cyan, output packer magenta,
register port light green, SRAM macros dark grey.

## Status

The block is **not signed off**. The figures below describe run R16
(`runs/r16_route.rst`), which rebuilds the block from an empty build
folder on the mended RTL of b0994d4 with the flow of ea403bd, on a
machine of 47 GB. Commits f69cb16 and b0994d4 mend three faults of the
RTL of R13 and earlier runs (tile settings taken when a header leaves
the input buffer, register accesses on the idle bus after a port
reset, and STATUS reading idle for a cycle between a tile's search and
its pass 1), and the bench shows each fault on the old RTL and passes
on the new one (runs F6 and C27).

R16's detailed router runs on jemalloc and peaked at 43.8 GB, where
R15's router on glibc ran into swap, and it ended with no violation on
976,707 um in 1 h 39 min. Up to its ECO's repair R16 gives R15's
figures. The ECO's reroute stops in its third pass on a pin without an
access point (DRT-1231) in R15, so in R16 it ran by hand after that
pin's net was cleared, and `make signoff` has not yet run through the
ECO recipe's own retry. The sign-off command on R16's GDS ended with
`SIGNOFF FAIL ofe (not signed off): 27 passed; failed: electrical`,
with routing, DRC and LVS clean, setup and hold met in both modes at
SS, TT and FF, and every clock pin within 45 ps at TT. The failed item
is data transition in mode shift, which had no pending row. Run again
on cdda6c0 with that row, the command ended with `SIGNOFF OPEN ofe (not
signed off): 28 passed; open: electrical`. What remains open is data transition (5 pins
at SS in both modes, worst 98.5 ps in `u_refine/u_warp`), the clock
transition at SS (3 clock pins over 45 ps, worst 49.6 ps) and the
project's own clock-layer check (3,243 pieces). The scan shift
simulation, the four-state reset run and the layout figures pass.
The installed OpenSTA does not apply the SDC's clock-path limit, and
the sign-off command checks the 45 ps clock limit at TT only, so
`flow/clock_slew.py` measures every clock pin at SS, and that item
stands in `signoff/pending` (`clock_slew`) until it passes. Every
figure below names its run, whose commit and record are in
`runs/README.rst`.

The RTL was frozen at commit db48349 (its `rtl/` tree), which R1 to R13
build. Commit f69cb16 changes the input port, the register port and the
top for two faults that the bench shows on db48349 (the tile settings
and HEADER are taken at the header's transfer, and no register access
is made during a port reset), and commit b0994d4 changes the tile
control and the top so that front busy covers a tile from its header's
transfer until its vectors move to the back bank. R15 builds both. An
RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile, a load of 48.9% for an 8 MP, 30 fps camera | F4, R16 sign-off |
| Setup at SS, aged, with OCV | met | +1.3 ps in mode func, extracted; met at TT and FF and in mode shift (R13: +10.7 ps) | R16 sign-off |
| Hold at SS and FF | met | +23.3 ps at SS, +16.7 ps at TT, +4.8 ps at FF, extracted, in both modes (R13: +21.9, +16.6 and +8.1 ps) | R16 sign-off |
| Cells | about 50,000 | 119,905 at LANES = 5 on the RTL of b0994d4, 150,569 standard cells routed (S4 on f69cb16: 120,410; S3: 119,226; R13: 149,989 routed) | S5 (R15 and R16 synthesis), R16, S4, S3, R13 |
| SLVT share | at most 32% of instances | 10.89% of the standard cells on the routed database (R13: 9.09%) | R16 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52%, die 296.0 x 228.7 um (67,699 um2); 45.4% of the core outside the macros routed | R16 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | routed, extracted, own figures: register insertion 405 to 543 ps (mean 439) and 137.9 ps skew at SS, mean 327 ps and 111.5 ps skew at TT, mean 276 ps and 101.0 ps skew at FF; port registers 22.8 ps before to 35.3 ps after the mean at SS; 8,166 hold buffers (R13: 71.5 ps skew at SS, 9,159 hold buffers) | R16 |
| Max transition | 75 ps data, 45 ps clock | 5 data pins over 75 ps at SS in both modes, none at TT and FF (worst 98.5 ps, `u_refine/u_warp/wire95304/A`); no clock pin over 45 ps at TT; clock pins at SS: 3 over 45 ps, worst 49.6 ps (extracted, `flow/clock_slew.py`; R14 before its ECO: 34 pins, worst 92.6 ps) | R16 sign-off |
| Clock routing M5 to M7 | every clock net to the last buffer level | 1,384 trunk nets: 18,360 um on M5 to M7, 1,495 um on M2 to M4 (538 um of it pin access), with 3,243 pieces outside pin access, so the clock-layer check fails (R13: 2,697 pieces) | R16 |
| Static IR drop | at most 2% a rail | 0.90% on VDD, 0.94% on VSS at 141.9 mW, an estimate (typical corner, SRAM power as the specification states it; R13: 1.17% and 1.48%) | R16 sign-off |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.6% of branches on the RTL of b0994d4 (f69cb16: 99.6% and 99.6%; R13's RTL: 99.6% and 99.5%) | C27 (F6, F5, R13 sign-off) |
| Scan | eight chains, seven balanced on clk, one on reg_clk | seven chains of 3,277 or 3,278 flops on clk, 38 on reg_clk; all 8 shift a pattern through on the routed netlist | R16 |

## Open items

Every miss of R16's sign-off run stands in `signoff/pending` with its
figure. The main ones follow.

- Data transition: 5 pins over 75 ps at SS in both modes in R16, none
  at TT and FF, four in `u_refine/u_warp` (98.5, 96.5, 92.9 and
  90.9 ps) and one clock gate enable at 75.2 ps (R13: 2 pins, worst
  81.1 ps; R12: 48, 4 and 4). The ECO repairs them on the extracted
  wires, and its reroute brings them back over. Three rebuilds attacked
  this item at different causes (R11 with a guarded ECO repair, R12
  with an unguarded one, R13 with the global-route stage's second
  repair and the clock-net changes), so it stays open with R16's figure.
- Clock transition at SS: the sign-off command checks the clock limit at
  TT only, and OpenSTA does not apply the SDC's clock-path limit (seen
  again with OpenSTA 3.1.0 on this machine). The tree stage and the
  ECO's clock pass size clock drivers, split nets and add repeaters
  against the SS limit, and R16's routed block has 3 clock pins over
  45 ps at SS (49.6, 47.7 and 45.9 ps), against 34 pins (worst
  92.6 ps) on R14's detailed-routed block before its ECO.
- Clock layers: 3,243 trunk wire pieces below M5 outside pin access on
  R16's 1,384 trunk nets (R13: 2,697 on 1,052). The router drops from M5
  at the first M4 track of each pin's routing cell whether or not other
  nets are present (runs L1 and L2), guides without M2 to M4 stopped the
  router (L3 and L4), and a trunk pass of its own with M2 to M4 kept out
  cut the pieces by 62% on a window (L6 and L7) but has not run on the
  whole block. Two approaches are recorded, not three.
- Clock tree against the plan: 137.9 ps skew and 439 ps mean insertion
  at SS in R16 (R13: 71.5 ps and 432 ps), against 30 ps and about
  300 ps. The plan's trunk is not built, and the specification has not
  been changed. The rise in skew against R13 has not been traced.
- Thin margins: setup +1.3 ps at SS and hold +4.8 ps at FF on
  sign-off's extraction in R16, and 9 hold endpoints 4.1 ps short at FF
  in the flow's own ECO session after the reroute.
- The router keeps every worker of a batch, up to 1,024 clips, until the
  batch ends, so on jemalloc it still peaked at 43.8 GB in R16, which
  leaves about 3 GB of a 47 GB machine to the rest. The ECO's reroute
  took 55 min on jemalloc in R16. In R15 it stopped in its third pass
  on DRT-1231, and the flow's retry, which clears the pin's net and
  routes again from the first pass, has not yet run to its end.
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- Five mutants survive the bench. Each is traced to behaviour that no
  port shows at LANES = 5 (`runs/f5_function.rst`).
- The integration notes (`doc/integration.rst`) and the release notes
  (`doc/release.rst`) are R13's, whose RTL has the three faults above,
  so R13 must not be released. The hand-off views in `views/` are
  R16's, which is not signed off. No release has been made, since
  `signoff run --release` needs nothing open.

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
to C30, beside a layout run, 25.6 to 40.2 minutes.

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
with the most registers for a BUFx2. It has not been run, and like the
clock-layer fault it can be judged only on a routed block where its
check passes.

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
43.8 GB in run R16 at 12 threads, so `make detail-route` and `make eco`
stop unless memory and swap together reach 45 GB.

`make views` writes the hand-off views of the routed block to
`build/views`: the Liberty model of each corner (SS, TT and FF, mode
func, each from a session of its own), the LEF abstract, the netlist
with and without supply pins, the SPEF, the GDS and the SDC of both
modes with the port delays resolved. The written SDC carries the slow
corner's derates, aging included, and run R8's views took about 6
minutes. The LEF and the three Liberty models are committed
in `views/`, written from run R16's routed block, and `make signoff`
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
