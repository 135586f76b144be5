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

![Routed block, run R11](runs/ofe_r11.png)

The picture shows the routed block of run R11 after its ECO, with its
standard cells coloured by unit: refinement red, cost array green, census blue, seeds
orange, tile control purple, input port cyan, output packer magenta,
register port light green, SRAM macros dark grey.

## Status

The block is **not signed off**. Run R11 (`runs/r11_route.rst`) rebuilt
it with `test_mode` buffered and repaired like every other input, spread
clock leaves split, design-rule and timing repair on global-route
parasitics, and the detailed router and the ECO reroute run to their
own end, which both reached 0 violations. The sign-off command on R11's
GDS (commit e2a5eb1's flow, 27 minutes at 12 threads) passed 23 checks,
with routing, DRC and LVS clean and setup and hold met in both modes at
SS, TT and FF. Its verdict read `SIGNOFF FAIL`: the pending rows of
routing, DRC and LVS no longer had anything under them, and one port
register is clocked 56.6 ps before the mean, against 45.5 ps. Those
rows were removed and the new miss added to `signoff/pending`, which
leaves data transition, clock transition and port skew open, and the
command was not run again after that change. Of the project's own
checks, the scan shift simulation, the four-state reset run and the
layout figures pass, and the clock-layer check fails. Every figure below
names its run, whose commit and record are in `runs/README.rst`.

Runs R8 and R10 are the previous sign-off runs (`SIGNOFF OPEN` on
routing, DRC, LVS, clock and data transition), and R8's database stays
reproducible from 69f9d84.

The RTL is frozen at commit db48349 (its `rtl/` tree), which every stage
of R1 to R11 builds. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile, a load of 48.9% for an 8 MP, 30 fps camera | F4, R11 sign-off |
| Setup at SS, aged, with OCV | met | +7.2 ps in mode func, extracted; met at TT and FF and in mode shift | R11 sign-off |
| Hold at SS and FF | met | +25.1 ps at SS, +16.4 ps at TT, +8.9 ps at FF, extracted, in both modes | R11 sign-off |
| Cells | about 50,000 | 119,226 at LANES = 5 (151,458 standard cells routed) | S3, R11 |
| SLVT share | at most 32% of instances | 8.64% of the standard cells on the routed database (R8: 8.60%) | R11 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52%, die 296.0 x 228.7 um; 45.2% of the core outside the macros routed | R11 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | routed, extracted, own figures: register insertion 354 to 503 ps (mean 419) and 149 ps skew at SS, mean 307 ps and 117 ps skew at TT, mean 255 ps and 101 ps skew at FF; port registers 9.3 ps before to 14.5 ps after the mean at SS; 11,272 hold buffers (R8: 117 ps skew at SS, 24 clock pins over 45 ps at TT) | R11 |
| Max transition | 75 ps data, 45 ps clock | 51 pins over 75 ps at SS, 10 at TT, 9 at FF (worst 127 ps, a clock trunk buffer input); 9 clock pins over 45 ps at TT (worst 71.8 ps) | R11 sign-off |
| Clock routing M5 to M7 | every clock net to the last buffer level | 529 trunk nets: 9,050 um on M5, 9,032 um on M6, 48 um on M7; 895 um on M2 to M4, of which 2,337 pieces lie outside pin access, so the clock-layer check fails | R11 |
| Static IR drop | at most 2% a rail | 0.80% on VDD (5.6 mV), 0.69% on VSS at 132.5 mW, an estimate (typical corner, SRAM power as the specification states it) | R11 sign-off |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | F5, R11 sign-off |
| Scan | eight chains, seven balanced on clk, one on reg_clk | 3,270 or 3,271 flops on clk, 38 on reg_clk; all 8 shift a pattern through on the routed netlist | R8, R11 |

## Open items

Every miss of R8's sign-off run stands in `signoff/pending` with its
figure. The main ones follow, with what R11 has shown of each.

- Data transition: 202 pins over 75 ps at SS in R8, the worst on the
  unbuffered `test_mode` net. In R11 `test_mode` drives a port buffer,
  and 89 pins are over at SS on the extracted routed block before the
  ECO. The ECO's slew repair holds the nets whose driver is within
  75 ps of the setup limit, because run R9a lost 61.6 ps of setup
  without that guard, and it left 51, all on held nets. On copies of
  R11's databases (runs T1 and T2) the global-route stage and the ECO
  now leave no data pin over 75 ps at SS or FF, with setup at +5.1 ps
  and +3.6 ps. These are estimates, since no reroute or sign-off has
  run on them. The six clock pins left, four trunk buffer inputs and
  two SRAM clock pins, need the clock tree stage.
- Hold at FF: +1.2 ps in R8. R11 repaired hold with 10 ps of margin on
  global-route parasitics, and extraction still read -0.2 ps at FF on
  two endpoints, so the margin at global route does not carry to the
  routed block.
- Clock tree (R8): 117 ps skew and 427 ps mean insertion at SS against
  30 ps and about 300 ps, and 24 clock pins over 45 ps at TT. R11's trial
  trees show where the insertion goes (a port buffer driving a long root
  wire, and up to five delay buffers ahead of shallow gated subtrees) and
  that tighter clustering only deepens the tree. Splitting the spread
  leaves took the worst clock transition of the trial tree from 74.5 to
  56.7 ps. The plan's trunk is not built.
- Clock layers: 2,337 trunk wire pieces below M5 outside pin access on
  R11's routed block (R8: 2,346). Nine in ten are jogs under 0.6 um in
  the via stacks beside the tree's buffers, so the crowding of M2 to M4
  beside them is the cause to remove. On global routes, some trunk nets
  also detour (one runs about 270 um of guide for 80 um in a straight
  line).
- Routing, LVS and DRC (R8): 1,527 router violations left by the router
  held to three passes, 83 LVS shorts and DRC in 4 rules. R11's router,
  run to its own end, left none.
- The router's memory peaks at 47.8 GB at 8 and 12 threads, in pass 0,
  so `make detail-route` and `make eco` need a swap file on this
  machine.
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- Five mutants survive the bench. Each is traced to behaviour that no
  port shows at LANES = 5 (`runs/f5_function.rst`).
- The hand-off views in `views/` come from R11, which is not signed
  off, and no release has been made.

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
and calls it. CI runs C18 to C20 took 16.7 to 19.7 minutes.

Each of the project's own checks is registered in `signoff/ofe.toml` as
a fault with a planted bad input (`tests/faults`), which the sign-off
command plants and expects to fail at a release (`signoff run
--release`). The grade, case, four-state and floorplan faults were seen
to fail. The scan-shift fault was seen to fail on the placed netlist
only, and the clock-layer fault can be judged only once the clock-layer
check passes on the routed block, which it does not yet.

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
in `views/`, written from run R11's routed block, and `make signoff`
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
| `doc/` | the block plan (specification, load analysis), interface, integration notes, design review table, grade |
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
