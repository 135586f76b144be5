# ---------------------------------------------------------------
# ofe.toml  sign-off configuration of the ofe block
# ---------------------------------------------------------------

include = "signoff/ofe.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# ===============================================================
# Macros
# ===============================================================
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ofe_shift.sdc"]

# ===============================================================
# Scan
# ===============================================================
# The RTL declares the scan ports, with scan_out tied low. The flow
# stitches the chains after global placement, so the final netlist
# differs from the synthesized one only on these ports and the scan
# inputs of the flops.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ===============================================================
# Structure
# ===============================================================
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
          "reg_wdata[31]"]
reason = "no register field above bit 15 is writable, so a write ignores reg_wdata bits 31:16"

# ===============================================================
# Port budgets outside the locked entries
# ===============================================================
# Scan ports run at the 10 ns shift clock. The tester's budget is 40% of
# the period each way.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ===============================================================
# Crossings
# ===============================================================
# In run R3 the command matched no crossing from reg_rst_n to the
# shift-mode entry, and a name that matches nothing fails, so the entry
# names rst_n alone.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "test mode takes each reset straight from its pin, and the tester holds it steady while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into a two-stage ofe_sync in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "four-phase request and acknowledge levels of the register port, each into a two-stage ofe_sync"

[[crossing]]
scheme = "qualified"
from   = ["reg_we", "reg_addr", "reg_wdata", "u_reg_port.read_hold"]
reason = "held under the four-phase handshake: the core takes them only under the synchronized request, and reg_clk takes the read data only under the synchronized acknowledge"

# ===============================================================
# Faults of the own checks
# ===============================================================
# Each entry plants one bad input in a copy of the project and its
# build. They run with --release only.
[[fault]]
name    = "grade_faster_arc"
needs   = ["build/grade/*.lib"]
build   = "python3 tests/faults/faster_arc.py --lib build/grade/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib --cell BUFx12f_ASAP7_75t_L"
command = "make --no-print-directory grade-check"
says    = "entries faster than the kit"
release = true

[[fault]]
name    = "cases_bit_flip"
patch   = "tests/faults/case_bit_flip.patch"
command = "make --no-print-directory cases-check"
says    = "1 case files differ"
release = true

[[fault]]
name    = "xprop_tlast_no_reset"
patch   = "tests/faults/tlast_no_reset.patch"
command = "make --no-print-directory xprop"
says    = "xprop m_axis_tlast: unknown"
release = true

# The layout faults damage the copy's own databases. make is told to
# take the placed database as it is, so that the copy is not rebuilt.
[[fault]]
name    = "floorplan_macro_moved"
needs   = ["build/flow/results/3_3_place_gp.odb", "build/flow/results/1_synth.odb"]
build   = "openroad -no_splash -threads 1 -exit -python tests/faults/move_macro.py --odb build/flow/results/3_3_place_gp.odb --wrapper u_ref_census_3 --dy 10"
command = "make --no-print-directory -o build/flow/results/3_3_place_gp.odb floorplan-check FLOW_CHECK_DB=build/flow/results/3_3_place_gp.odb"
says    = "FAIL  u_ref_census_3 C5 MY south"
release = true

# The clock-layer fault is judged only where the report passes without
# it, so it stays in error while clock_layers is pending.
[[fault]]
name    = "clock_trunk_on_m4"
needs   = ["build/flow/results/6_final.odb"]
build   = "openroad -no_splash -threads 1 -exit -python tests/faults/clock_detour.py --odb build/flow/results/6_final.odb --port clk --layer M4"
command = "openroad -no_splash -threads 2 -exit -python flow/clock_report.py --odb build/flow/results/6_final.odb --out build/clock_layers.txt"
says    = "trunk wire pieces lie outside M5 to M7 beyond pin access"
release = true

[[fault]]
name    = "scan_flop_skipped"
needs   = ["build/flow/results/6_final.odb", "build/flow/reports/scan_chains.txt"]
build   = "openroad -no_splash -threads 1 -exit -python tests/faults/break_scan_chain.py --odb build/flow/results/6_final.odb --chain 3 --position 100"
command = "bash tests/scan/run.sh build/flow/results/6_final.odb build/flow/reports/scan_chains.txt build/scan"
says    = "FAIL  scan chain 3"
release = true

[[fault]]
name    = "clock_slew_weak_driver"
needs   = ["build/grade/*.lib", "build/flow/results/6_final.odb", "build/flow/results/6_final.spef"]
build   = "openroad -no_splash -threads 1 -exit -python tests/faults/weak_clock_driver.py --odb build/flow/results/6_final.odb"
command = "openroad -no_splash -threads 2 -exit -python flow/clock_slew.py --odb build/flow/results/6_final.odb --spef build/flow/results/6_final.spef --out build/clock_slew.txt"
says    = "clock pins over 45.0 ps at SS"
release = true

[[fault]]
name    = "figures_no_sram_leakage"
needs   = ["build/grade/*.lib", "build/flow/results/6_final.odb", "build/flow/results/6_final.spef"]
build   = "python3 tests/faults/no_leakage.py --lib build/grade/fakeram_256x128.lib --lib build/grade/fakeram_256x64.lib"
command = "openroad -no_splash -threads 2 -exit -python flow/figures.py --odb build/flow/results/6_final.odb --spef build/flow/results/6_final.spef --threads 2 --out build/figures.txt"
says    = "slow: leakage unreadable"
release = true

# ===============================================================
# Hand-off views
# ===============================================================
[[rebuilt]]
committed = "views/ofe.lef"
built     = "build/views/ofe.lef"

[[rebuilt]]
committed = "views/ofe_*.lib"
built     = "build/views/ofe_*.lib"
