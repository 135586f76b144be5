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

![Routed block, run R8](runs/ofe_r8.png)

The picture shows the routed block of run R8 after its ECO, with its
standard cells coloured by unit: refinement red, cost array green, census blue, seeds
orange, tile control purple, input port cyan, output packer magenta,
register port light green, SRAM macros dark grey.

## Status

The block is **not signed off**. `make signoff` from b3d7be2 (run R8)
ended with `SIGNOFF OPEN`: 23 checks passed, and routing, DRC, LVS,
clock transition and data transition are open, each with its figure in
`signoff/pending`. Of the project's own checks, the scan shift
simulation, the four-state reset run and the layout figures pass, and
the clock-layer check fails. Setup and hold are met in both modes at
SS, TT and FF. Every figure below names its run, whose commit and
record are in `runs/README.rst`.

Run R10 then ran `make signoff` on a clean checkout of 69f9d84 with an
empty build folder, at 12 threads. It rebuilt every stage from synthesis
to GDS in 3 h 55 min. Its router counts and wire lengths equal R5's,
and its layout figures and verdict R8's (`runs/r10_signoff.rst`), so
R8's database and GDS can be rebuilt from the committed files alone.

R8 is the routed database of run R5 (a clean rebuild of f0f3384 from
synthesis, `runs/r5_route.rst`) with the post-route ECO of b4cc8aa,
which added 56 hold cells, rerouted their 144 nets in one pass and set
each new cell to its row's orientation (`runs/r6_eco.rst`). Stages are
stamped by the hash of their inputs, and b3d7be2 changes only
`signoff/pending`, so its `make signoff` reused every stage and ran the
checks (`runs/r8_signoff.rst`).

The RTL is frozen at commit db48349 (its `rtl/` tree), which every stage
of R1 to R8 builds. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile | F4, R8 sign-off |
| Setup at SS, aged, with OCV | met | +4.0 ps in mode func, extracted; met at TT and FF and in mode shift | R8 sign-off |
| Hold at SS and FF | met | +23.0 ps at SS, +9.8 ps at TT, +1.2 ps at FF, extracted, in both modes | R8 sign-off |
| Cells | about 50,000 | 119,226 at LANES = 5 (148,871 standard cells routed) | S3, R8 |
| SLVT share | at most 32% of instances | 8.60% of the standard cells on the routed database | R8 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52%; 44.8% of the core outside the macros routed | R8 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | routed, extracted: register insertion 364 to 480 ps (mean 427) at SS, 117 ps skew; 24 clock pins over 45 ps at TT (worst 86 ps) | R8 sign-off |
| Max transition | 75 ps data, 45 ps clock | 202 data pins over at SS, 67 at TT, 60 at FF (worst 359 ps) | R8 sign-off |
| Clock routing M5 to M7 | every clock net to the last buffer level | 514 trunk nets: 8,700 um on M5, 8,566 um on M6, 118 um on M7; 860 um on M2 to M4, of which 2,346 pieces lie outside pin access, so the clock-layer check fails | R8 |
| Static IR drop | at most 2% a rail | 0.76% on VDD (5.3 mV), 0.70% on VSS, an estimate (typical corner, SRAM power as the specification states it) | R8 sign-off |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | F4, R8 sign-off |
| Scan | eight chains, seven balanced on clk, one on reg_clk | 3,270 or 3,271 flops on clk, 38 on reg_clk; all 8 shift a pattern through on the routed netlist | R8 |

## Open items

Every miss of R8's sign-off run stands in `signoff/pending` with its
figure. The main ones follow.

- Data transition (R8): 202 pins over 75 ps at SS. The worst are the
  loads of `test_mode`, a port net that crosses the die without a
  buffer. The rest are inputs of placement buffers in `u_ref_census_5` and
  `u_cost_array`, SRAM write data and ECO hold buffers. R8's ECO
  repairs hold alone. Run R9 adds a slew repair that leaves the nets of
  paths within 75 ps of the setup limit alone, which kept setup at
  +4.0 ps and left 56 pins over, but one router pass then left 2,598
  violations with 589 shorts against R8's 1,527 and 157. With three
  passes (R9c) the second pass brought the count to 1,490, and the
  third stopped on a pin without an access point (DRT-1231) before any
  database was written. R8 stays the signed-off database
  (`runs/r9_eco.rst`).
- Clock tree (R8): 117 ps skew and 427 ps mean insertion at SS against
  30 ps and about 300 ps, mostly from the tree builder's balancing of
  the 125 gated subtrees with delay chains. 24 clock pins exceed 45 ps
  at TT, the worst behind one leaf buffer that drives 12 flops spread
  over 45 um. The plan's trunk is not built, and 2,346 pieces of trunk
  wire lie on M2 to M4 outside the buffers' pin access.
- Routing, LVS and DRC (R8): the router was held to three iterations
  (R5) and one ECO pass, and left 1,527 violations. The routing check
  finds 1,496 markers in 18 rules and 144 shorts, LVS 83 shorts, and
  DRC 14 markers in 4 rules at the same leftovers. No net is open.
- The router's memory peaked at 47.8 GB in R5 (47.6 GB in the ECO
  reroute of R8), so `make route` and `make eco` need a swap file on
  this machine. A reroute pass visits every worker of the block, so it
  takes about 70 minutes whatever the size of the ECO.
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- CI takes about 40 minutes (runs C9 to C14, 65 minutes in C15 beside
  the router) against the aim of 20. Its function and flow groups run
  side by side, so synthesis and timing- and routability-driven global
  placement set its length.
- Five mutants survive the bench, each traced to behaviour that no port
  shows (runs F4, R4 and R8). The bench holds at most 12 runs, so the
  second gap pattern on the corner case was dropped when runs `resync`
  and `settings` were added.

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
and calls it.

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
minutes.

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
| `doc/` | the block plan (specification), interface, design review table, grade |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test cases generated by the model |
| `tests/unit/` | unit benches of the RTL units |
| `tests/scan/`, `tests/xprop/` | scan shift simulation, four-state reset run |
| `constraints/` | SDC for modes func and shift |
| `flow/` | grade script, ORFS settings and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, run records and the layout picture |
