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

![Placed block at global route, run R4](runs/ofe_r4_grt.png)

The picture shows the block of run R4 at global route: refinement red,
cost array green, census blue, seeds orange, tile control purple, input
port cyan, output packer magenta, register port light green, SRAM macros
dark grey.

## Status

The block is **not signed off**. Run R3 took R2's placement and clock
tree through global and detailed routing, fill and GDS with the routing
rules of commit a6e530e, and `tests/signoff.sh` (the second half of
`make signoff`) ran on that database. Every check but routing gave
its result before this landing, and eight failed: structure, crossings,
lvs, electrical, slack, drc and clocks from the command, and the own
clock-layer check. The structure and crossings misses were faults of the
configuration and pass in a rerun of those two checks. Run R4 then
placed the block again with the cost array fenced in band C (commit
73bdcfb) and reached global route at -117.1 ps of setup WNS, against
-527.4 ps for R3. R4 has not been routed yet, and the next pass starts
from its global route. Each figure names its run, whose commit and
record are in `runs/README.rst`.

The RTL is frozen at commit db48349 (its `rtl/` tree), which every stage
of R1 to R4 builds. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The following table gives the targets against the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a tile or less | 1,766.5 cycles a tile | F4, bench `test=workload` |
| Setup at SS, aged, with OCV | met | WNS -633.1 ps, TNS -47.8 ns (367 endpoints) in mode func, extracted; R4 at global route -117.1 ps, TNS -1,810 ps | R3 sign-off, R4 |
| Hold at SS and FF | met | -181.0 ps at SS, -191.3 ps at FF (840 endpoints), extracted; R4 at global route -36.4 ps | R3 sign-off, R4 |
| Cells | about 50,000 | 119,226 at LANES = 5 (160,643 standard cells routed) | S3, R3 |
| SLVT share | at most 32% of instances | 8.19% of the standard cells on the routed database | R3 |
| Outline | 1.3:1 at 52% | core 291.7 x 224.4 um (1.300) at 52%; 47.0% of the core outside the macros routed | R3 |
| Clock tree | 45 ps transition, 30 ps skew, about 300 ps insertion | routed, extracted: insertion 382 to 710 ps (mean 458) at SS, 328 ps skew; R4's tree 387 to 509 ps (mean 448), 121 ps skew at placement parasitics | R3, R4 |
| Max transition | 75 ps data, 45 ps clock | 3,197 data pins over at SS (worst 1.123 ns); 132 clock pins over at TT (worst 623 ps) | R3 sign-off |
| Clock routing M5 to M7 | every clock net to the last buffer level | 577 trunk nets: 10,397 um on M5, 10,325 um on M6, 124 um on M7; 2,627 pieces (about 640 um) on M2 to M4 outside pin access, so the clock-layer check fails | R3 |
| Static IR drop | at most 2% a rail | VDD 0.73%, VSS 0.71%, an estimate (typical corner, SRAM power as the specification states it) | R3 sign-off |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | F4, R3 sign-off |
| Scan | eight chains, seven balanced on clk, one on reg_clk | 3,270 or 3,271 flops on clk, 38 on reg_clk; all 8 shift a pattern through on the routed netlist | R3 |

## Open items

Every miss of R3's sign-off run stands in `signoff/pending` with its
figure. The main ones follow.

- Timing (R3): setup -633 ps and hold -191 ps, slew over 75 ps on 3,197
  pins and clock slew over 45 ps on 132, all from the cost array split
  across column C4/C5 in R2's placement. R4's fence removes the split
  (-117.1 ps at global route), and its worst path is the census write
  data to the far ref census macros, which repair on global-route
  parasitics (still skipped) would buffer.
- LVS (R3): 109 shorts, from the router's 2,529 violations left after
  iteration 2 (of which 211 shorts). The router was held to three
  iterations (0 to 2), which took 3 h 21 min at 12 threads.
- DRC (R3): 11 rules that stock blocks do not break, on 138 of 690
  windows. 520 markers of M6.W.2 (maximum width of M6) stand at the
  power grid's 5.4 um pitch and 93 of V7.M7.EN.1 on via stacks, so the
  grid's M5 to M8 connection is the first suspect; the rest are single
  router leftovers.
- Clock routing (R3): 2,627 pieces of trunk wire, about 640 um, run on
  M2 to M4 outside the buffers' pin access, so the clock-layer check
  fails. The tree is still the tree builder's, not the plan's trunk, and
  its skew (121 ps in R4 at placement parasitics) is above the plan's.
- The sign-off command's routing check had not ended at this landing,
  so R3 has no verdict line. The router's own count is 2,529 violations.
- Port skew (R3): 6 of 420 port registers lie 61 ps from the mean
  against 45.5 ps.
- The router's memory follows its progress, to a 47.6 GB peak in R3,
  so `make route` needs a swap file on this machine.
- The block is 2.4 times the cell estimate. LANES = 4 would come nearest
  50,000 but misses the throughput target, so LANES = 5 is built.
- CI takes about 50 minutes (runs C4 to C6), against the aim of 20, most
  of it in synthesis and timing-driven global placement.
- Five mutants survive the bench, each traced to behaviour that no port
  shows (runs F4 and R3). The bench holds at most 12 runs, so the second
  gap pattern on the corner case was dropped when runs `resync` and
  `settings` were added.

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
