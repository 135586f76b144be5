# ---------------------------------------------------------------
# global_place_post.tcl  gates and timing after global placement
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/checks.tcl

ofe_check_constraints
ofe_check_macros
ofe_check_supplies
ofe_report_timing global_place
