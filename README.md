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

![Placed block with its clock tree, run R2](runs/ofe_r2_cts.png)

The picture shows the block of run R2 after its clock tree: refinement
red, cost array green, census blue, seeds orange, tile control purple,
input port cyan, output packer magenta, register port light green, SRAM
macros dark grey.

## Status

The block is **not signed off**, and no whole sign-off run has given a
verdict yet. Run R2 rebuilt the block from an empty build folder with
the flow of commits 59c9fc4 to cbd3bf8: placement spread over the core,
the clock tree with its port-register and second hold passes, and a
global route without overflow. The router's first iteration took 98
minutes and left 61,390 violations, and its second was stopped
unfinished, so R2 has no routed database, GDS or sign-off verdict. Each
figure names its run, whose commit and record are in `runs/README.rst`.

The RTL is frozen at commit db48349 (its `rtl/` tree), which every stage
of R1 and R2 builds. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile | F4, bench `test=workload` |
| Setup at SS, aged, with OCV | met | WNS -0.4 ps, TNS -0.7 ps after the tree and both hold passes, placement parasitics; WNS -899.4 ps, TNS -27,417 ps at global-route parasitics without repair | R2 |
| Hold at SS and FF | met | WNS 0.0 ps after the second hold pass, placement parasitics; -108.2 ps at global-route parasitics | R2 |
| Cells | about 50,000 | 119,226 at LANES = 5 (160,643 after the tree and both hold passes) | S3, R2 |
| SLVT share | at most 32% of instances | 8.4% of the standard cells after the tree | R2 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52% | R2 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | insertion 408 to 588 ps (mean 485) at SS, 179 ps skew over all registers; port flops within 15 ps of the mean | R2 |
| Max transition | 75 ps data, 45 ps clock | not measured on a routed database | |
| Clock routing M5 to M7 | every clock net to the last buffer level | at global route the 577 nets above the leaf level run on M5 (7,473 guides), M6 (2,729) and M7 (31), with M1 to M4 guides only as via stacks at their 2,730 pins; routed wires not measured | R2 |
| Static IR drop | at most 2% a rail | not measured | |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | F4 |
| Scan | eight chains, seven balanced on clk, one on reg_clk | 3,270 or 3,271 flops on clk, 38 on reg_clk; all 8 shift a pattern through on R1's global-route netlist | R1, R2 |

## Open items

- Detailed routing, fill, GDS and `make signoff` (every check in modes
  func and shift at SS, TT and FF, the scan shift simulation of the final
  netlist, the four-state run, the clock-layer and Vt report and the
  layout figures) have not finished. `signoff/pending` holds no rows yet,
  because no whole sign-off run has given their figures.
- The router's first iteration left 61,390 violations (R2): 16,117
  rect-only (15,099 on M5), 14,353 end-of-line keep-out (11,202 on M2),
  14,652 to recheck, 6,341 shorts, 6,057 metal spacing, 2,678
  end-of-line, 1,156 cut spacing and 36 non-sufficient metal.
- Detailed routing is held to two iterations for run time, and its
  memory grows with the work done (47.8 GB peak in R2's first iteration
  at 8 threads; R1 reached 46 GB at 80% at 12), so R2 routed with a swap
  file.
- The cost array lies on both sides of the ref census column C4/C5 in
  the south (picture above), so its nets cross that column, and global
  route detours them around it through the mid-height channel. One net
  of 53 um span has 403 guide pieces, 95 fF and 2.6 ns of transition,
  which costs 899 ps at global-route parasitics (R2). The plan puts the
  cost array in band C alone. Repair on global-route parasitics is
  skipped for run time.
- The clock tree is the tree builder's, not the plan's trunk along the
  mid-height channel. Its insertion delay (485 ps mean at SS in R2) and
  skew (179 ps) are above the plan's figures. The tree builder still puts
  a chain of delay buffers ahead of the ungated registers.
- `s_axis_tready` was the worst setup path of R1 (-9.9 ps): it is gated
  by the core reset through the reset fanout. On R2's tree database it
  has 13.6 ps of slack and `m_axis_tvalid` 41.6 ps (SS, placement
  parasitics), with the same path from the reset synchronizer, so it
  stays the path to watch once wires are routed.
- Part of the refinement unit lies in the north-east of band C, away
  from its memories in the west (R2 placement).
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- CI takes about 50 minutes (runs C4 and C5), against the aim of 20, most of it
  in synthesis and timing-driven global placement.
- Five mutants survive the bench, each traced to behaviour that no port
  shows (run F4). The bench holds at most 12 runs, so the second gap
  pattern on the corner case was dropped when runs `resync` and `settings`
  were added.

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

Other targets: `make bench` (the function checks alone), `make xprop`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make
global-route`, `make route`, `make final`, `make early`, `make
floorplan-check`, `make cases` (regenerate the test cases).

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
