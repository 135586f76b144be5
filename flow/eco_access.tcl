# ---------------------------------------------------------------
# eco_access.tcl  clear nets whose pins lost their access points
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc

# The ECO reroute can stop with DRT-1231 on a pin of a net that the ECO
# did not touch, when a new cell takes the pin's only access point. The
# pins named in the failed route's log lose the wires of their nets, so
# that the next route plans their access again.
set log [open $::env(OFE_ECO_ROUTE_LOG)]
set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
close $log

set block [ord::get_db_block]
set cleared 0
foreach {line name} $pins {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 941 "ECO route named pin $name, whose instance is not in the block."
  }
  set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if { $cleared == 0 } {
  utl::error FLW 942 "No net cleared for the DRT-1231 pins of the ECO route."
}
utl::report "ECO nets cleared for pins without access: $cleared"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
