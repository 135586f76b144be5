# ---------------------------------------------------------------
# cts_hold.tcl  second hold repair pass after the clock tree
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(OFE_FLOW_DIR)/checks.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Hold repair with delay cells
# The tree stage's repair treats each endpoint once with BUFx2 stages of
# about 20 ps, and on run R2's tree it left 2,572 hold misses (worst
# -148 ps at FF), most of them scan hops between gated subtrees. This
# pass may also use the HB delay cells, which synthesis is kept from.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

detailed_placement
check_placement -verbose

ofe_check_supplies
ofe_report_timing clock_tree_hold
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_hold.odb
