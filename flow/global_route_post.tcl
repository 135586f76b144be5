# ---------------------------------------------------------------
# global_route_post.tcl  transition repair, gates and timing after global route
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/checks.tcl
source $::env(OFE_FLOW_DIR)/slew_repair.tcl

# ===============================================================
# Transition repair
# ===============================================================
# The stage's timing repair resizes and buffers after its own
# design-rule repair, and in run R11 it left 45 data pins over the
# limit at SS on this stage's parasitics, 6 of them at output ports.

# Output ports
# Extraction read up to 1.2 times the global-route slew at the output
# ports in R11, so they are brought within 80% of the limit.
set port_target [expr {0.8 * 75.0}]
log_cmd global_route -start_incremental
ofe_move_port_buffers $port_target
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
log_cmd estimate_parasitics -global_routing

# Design rules
# A slew margin here costs more setup than it saves. In the trials on
# R11, 10% buffered 162 nets and left -1.0 ps of setup after recovery.
log_cmd repair_design -verbose

log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt

# Setup recovery
# The buffers of the design-rule repair on near-critical nets cost
# setup (33 ps on u_refine delta_u_b in the trials). The setup repair
# must not remove buffers, because that undid 20 of the slew repairs.
# It takes 5 ps of margin, because legalization and the incremental
# route after it took the stage from +0.1 to -1.3 ps in run T1.
log_cmd estimate_parasitics -global_routing
log_cmd repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100 -verbose

# Port buffers that still miss the target after their move are upsized
# after the last resizer command.
ofe_upsize_port_buffers $port_target

log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# ===============================================================
# Gates
# ===============================================================
ofe_check_supplies
ofe_report_timing global_route global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/global_route_electrical.rpt
