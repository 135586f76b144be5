# ---------------------------------------------------------------
# eco_route.tcl  incremental reroute of the ECO nets
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc
source $::env(OFE_FLOW_DIR)/checks.tcl
source $::env(OFE_FLOW_DIR)/eco_summary.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ===============================================================
# Detailed route
# ===============================================================
# On a database that holds wires the router keeps every net that has
# them and, in iterations 0 to 2, routes only the others. It runs in a
# session of its own because the repair session holds the extracted
# parasitics, and run R5's reroute in that session went into swap.
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::report "ECO nets to route: $unrouted"

# The router runs to its own end here too, since the routed block it
# starts from is clean and every later pass visits only the workers
# that hold a violation.
if { $unrouted > 0 } {
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}
if { ![design_is_routed] } {
  error "Nets left unrouted after the ECO route."
}

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

# ===============================================================
# Timing on the new wires
# ===============================================================
# After the database is written, because extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
log_cmd read_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
ofe_eco_summary routed
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_after_electrical.rpt
