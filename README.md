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

![Routed block, run R12](runs/ofe_r12.png)

The picture shows the routed block of run R12 after its ECO, with its
standard cells coloured by unit: refinement red, cost array green, census blue, seeds
orange, tile control purple, input port cyan, output packer magenta,
register port light green, SRAM macros dark grey.

## Status

The block is **not signed off**. Run R12 (`runs/r12_route.rst`) rebuilt
it from R11's placement with a rebalanced clock tree: each clock gate
placed at the centre of its registers, a BUFx16f at the clock port, and
early gates and leaves delayed to the arrival of the latest tenth of the
registers. The ECO now repairs transition without a guard and wins the
setup back by resizing. The sign-off command on R12's GDS (commit
570c874, 27 minutes at 12 threads) passed 27 checks, with routing, DRC
and LVS clean, setup and hold met in both modes at SS, TT and FF, and
the port registers within 17 ps of their mean. Its verdict read
`SIGNOFF FAIL` only because the pending row of port skew had nothing left
under it. That row was removed, which leaves data and clock transition
open in `signoff/pending`, and the command was not run again after that
change. Of the project's own checks, the scan shift simulation, the
four-state reset run and the layout figures pass, and the clock-layer
check fails. Every figure below names its run, whose commit and record
are in `runs/README.rst`.

Run R11 is the previous sign-off run (the same items open, and port
skew as well), and its record names the commits of its stages. The
global-route stage's second transition repair (runs T1 and T2,
`runs/slew_trials.rst`) is committed after R12 and has not run in a
rebuild yet, so `make signoff` from this commit redoes R12 from global
route on.

The RTL is frozen at commit db48349 (its `rtl/` tree), which every stage
of R1 to R12 builds. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile, a load of 48.9% for an 8 MP, 30 fps camera | F4, R12 sign-off |
| Setup at SS, aged, with OCV | met | +6.6 ps in mode func, extracted; met at TT and FF and in mode shift | R12 sign-off |
| Hold at SS and FF | met | +27.1 ps at SS, +16.6 ps at TT, +9.0 ps at FF, extracted, in both modes | R12 sign-off |
| Cells | about 50,000 | 119,226 at LANES = 5 (151,135 standard cells routed) | S3, R12 |
| SLVT share | at most 32% of instances | 8.90% of the standard cells on the routed database (R11: 8.64%) | R12 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52%, die 296.0 x 228.7 um; 45.3% of the core outside the macros routed | R12 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | routed, extracted, own figures: register insertion 411 to 474 ps (mean 431) and 63 ps skew at SS, mean 319 ps and 55 ps skew at TT, mean 267 ps and 52 ps skew at FF; port registers 7.5 ps before to 16.6 ps after the mean at SS; 10,435 hold buffers (R11: 149 ps skew at SS, mean 419 ps, 11,272 hold buffers) | R12 |
| Max transition | 75 ps data, 45 ps clock | 48 pins over 75 ps at SS, 4 at TT and FF (worst 93.1 ps, the clock pin of the SRAM `u_grad`); 5 clock pins over 45 ps at TT (worst 46.1 ps) | R12 sign-off |
| Clock routing M5 to M7 | every clock net to the last buffer level | 982 trunk nets: 7,937 um on M5, 7,618 um on M6, 103 um on M7; 1,143 um on M2 to M4 (421 um of it pin access), with 2,660 pieces outside pin access, so the clock-layer check fails | R12 |
| Static IR drop | at most 2% a rail | 1.19% on VDD, 1.52% on VSS at 137.3 mW, an estimate (typical corner, SRAM power as the specification states it) | R12 sign-off |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | F5, R12 sign-off |
| Scan | eight chains, seven balanced on clk, one on reg_clk | 3,270 or 3,271 flops on clk, 38 on reg_clk; all 8 shift a pattern through on the routed netlist | R8, R12 |

## Open items

Every miss of R12's sign-off run stands in `signoff/pending` with its
figure. The main ones follow.

- Data transition: 48 pins over 75 ps at SS and 4 at TT and FF in R12
  (R11: 51, 10 and 9, R8: 202, 67 and 60). At TT and FF they are all
  clock pins: the SRAM clock pins of `u_grad` and `u_ref_census_0` (93.1
  and 90.4 ps at SS) and two loads of the refinement line buffer's root
  clock net. Their wires set these transitions, and a BUFx24 driver
  still gave 87 ps in a trial, so they need a buffer near the macro pin
  or a shorter net from the tree. The other 41 at SS are data pins up to
  84.4 ps, mostly in `u_refine/u_warp`, that the ECO's reroute brought
  back over. The global-route stage's second repair, committed after
  R12, took every data pin under the limit on R11's databases (runs T1
  and T2), and has not run in a rebuild.
- Clock transition: 5 clock pins over 45 ps at TT in R12, worst 46.1 ps
  (R11: 9 pins, 71.8 ps, R8: 24 pins, 86.1 ps).
- Clock layers: 2,660 trunk wire pieces below M5 outside pin access on
  R12's 982 trunk nets (R11: 2,337 on 529). The router drops from M5 at
  the first M4 track of each pin's routing cell whether or not other
  nets are present (runs L1 and L2), so crowding is not the cause. A
  trunk pass of its own with M2 to M4 kept out cut the pieces by 62% on
  a window (L6 and L7) but has not run on the whole block.
- Clock tree against the plan: 63 ps skew and 431 ps mean insertion at
  SS in R12, against 30 ps and about 300 ps. R12 delays early groups to
  the latest tenth, which halved the skew for 12 ps more insertion. The
  plan's trunk is not built, and the specification has not been changed.
- The router's memory peaks at 47 to 48 GB in pass 0, at 8 and 12
  threads, so `make detail-route` and `make eco` need a swap file on
  this machine.
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- Five mutants survive the bench. Each is traced to behaviour that no
  port shows at LANES = 5 (`runs/f5_function.rst`).
- The hand-off views in `views/` and the integration notes
  (`doc/integration.rst`) are R12's, which is not signed off. No release
  has been made. The release notes (`doc/release.rst`) give R12's state,
  the checksums of its views and GDS, and what a release run needs.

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
and calls it. CI runs C18 to C22 took 16.7 to 22.7 minutes.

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
of the grade folder.

`make signoff` rebuilds the block to GDS wherever a stage's inputs
changed (each stage is stamped by the hash of its inputs), then runs
`tests/signoff.sh`: `signoff run signoff/ofe.toml` and, beside it, the
scan shift simulation of the final netlist (`tests/scan`), the four-state
run (`tests/xprop`), the clock-layer and Vt report (`flow/clock_report.py`)
and the layout figures (`flow/figures.py`). It takes hours and runs
outside CI. `SIGNOFF_THREADS` sets the command's cores and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Detailed routing
peaked at 47.8 GB in run R2, above the machine's 47 GB, so `make route`
stops unless memory and swap together reach 64 GB.

`make views` writes the hand-off views of the routed block to
`build/views`: the Liberty model of each corner (SS, TT and FF, mode
func, each from a session of its own), the LEF abstract, the netlist
with and without supply pins, the SPEF, the GDS and the SDC of both
modes with the port delays resolved. The written SDC carries the slow
corner's derates, aging included, and run R8's views took about 6
minutes. The LEF and the three Liberty models are committed
in `views/`, written from run R12's routed block, and `make signoff`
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
(`$PYTHON_EXE`, for the layout picture only) and Icarus Verilog (the
four-state run, the scan shift simulation and the unit benches in
`tests/unit`).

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
