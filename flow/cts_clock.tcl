# ---------------------------------------------------------------
# cts_clock.tcl  last clock transition pass on the finished tree
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_cts_hold.odb 4_cts.sdc
source $::env(OFE_FLOW_DIR)/checks.tcl
source $::env(OFE_FLOW_DIR)/clock_slew_repair.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Clock transition at SS
# Run R15's tree stage ended its second clock pass with every clock pin
# within 40.7 ps at SS, yet its database read 84.5 ps on
# clknet_1_0_0_clk_root_regs, a BUFx12 driving nine BUFx24 inputs 51 um
# away, and 14 more nets between 36 and 41 ps. The step that changed the
# net after that pass was not found, and the setup and hold repairs left
# the driver alone when tried on the database. The drivers are held to
# the tree stage's target once more, in a session of its own, because
# the same pass in the global-route session stopped its repair on
# EST-0104.
foreach net [ofe_clock_nets] {
  set slew [ofe_net_worst_slew $net]
  if { $slew > $::env(OFE_CTS_CLOCK_SLEW) } {
    set driver [$net getFirstOutput]
    set master [expr {$driver == "NULL" ? "a port" : [[[$driver getInst] getMaster] getName]}]
    utl::report [format "Clock net %s at %.1f ps after the hold pass, driven by %s" [$net getName] $slew $master]
  }
}

# Within the pass, a net that a round has just cut can read the
# parasitics it had before. On R15's tree the root nets read 18.7 and
# 19.7 ps when the pass ended and 62.8 and 63.2 ps after one more
# estimate, as in a fresh session. The pass is therefore run again
# until a run begins with nothing over the target.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  if { [ofe_repair_clock_slew $::env(OFE_CTS_CLOCK_SLEW) {estimate_parasitics -placement}] == 0 } {
    break
  }
}

# Balance after the clock passes
# The resizes and cuts above come after the tree stage's balance and
# move the arrivals of their groups. On run R16's routed block, built
# without this step, the earliest registers were those of the
# refinement lanes, the window register and three gate copies made by
# the clock passes, 10 to 23 ps before the mean at SS. The early groups
# are raised again against the tree as it now stands, and the raise
# buffers' nets are held to the target once more.
source $::env(OFE_FLOW_DIR)/cts_groups.tcl
ofe_map_clock_pins
if { [ofe_raise_groups] > 0 } {
  ofe_repair_clock_slew $::env(OFE_CTS_CLOCK_SLEW) {estimate_parasitics -placement}
}

# Port registers against the new mean
# The passes also size up the port clock buffers, which are BUFx2 for
# their delay. On a trial tree of this step the first flop of scan
# chain 6 came out 33 ps before the mean at SS that way.
source /opt/signoff/sdc.tcl
source $::env(OFE_FLOW_DIR)/port_clocks.tcl
detailed_placement

# Hold after the resizes
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
detailed_placement
check_placement -verbose

ofe_check_supplies
ofe_report_timing clock_tree_clock
orfs_write_db $::env(RESULTS_DIR)/4_3_cts_clock.odb
