# ---------------------------------------------------------------
# eco.tcl  post-route slew and hold repair, legalization
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
source $::env(OFE_FLOW_DIR)/checks.tcl
source $::env(OFE_FLOW_DIR)/eco_summary.tcl
source $::env(OFE_FLOW_DIR)/slew_repair.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Timing as the global route saw it
ofe_report_timing eco_before global_routing

# ===============================================================
# Parasitics
# ===============================================================
# Extracted in a session of its own. The resizer keeps these for the
# nets it leaves alone and estimates the nets it changes from their
# incremental global routes. repair_timing selects that mode on a routed
# design by itself, repair_design does not, so it is set here.
log_cmd read_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
est::set_parasitics_src detailed_routing
set block [ord::get_db_block]
ofe_eco_summary extracted

# ===============================================================
# Repair
# ===============================================================
# Masters before the repair, to find the cells it adds or resizes
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Slew
# Slew is repaired on the extracted wires without a guard, and a setup
# repair without buffer removal follows. Run R9a lost 61.6 ps of setup
# on u_refine/g_lane[3].u_lane/delta_u_b in the slew repair, and its
# setup repair, which could remove buffers, ended at -14.2 ps. R9b and
# R11 then held the nets within 75 ps of the setup limit out of the
# repair, which left 51 slew pins on held nets. On R11's routed block
# the unguarded repair lost 20.6 ps on the same registers, and the
# setup repair won it back by resizing alone.
# The resizer stops on RSZ-0074 where the global route of a net no
# longer reaches all of its pins after detailed routing (alpha2[13] in
# run R12). Such a net is held out of the repair, which is run again.
set held_out {}
for { set attempt 1 } { $attempt <= 20 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { repair_design -verbose } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![regexp {RSZ-0074\][^\n]*net '([^']+)'} $output all net_name] } {
    error $message
  }
  set net [get_nets -quiet $net_name]
  if { $net == "" || [lsearch -exact $held_out $net_name] >= 0 } {
    error "ECO: RSZ-0074 on $net_name, which cannot be held out"
  }
  lappend held_out $net_name
  set_dont_touch $net
  utl::report "ECO slew repair stopped on RSZ-0074, net $net_name held out"
}
if { $failed } {
  error "ECO: slew repair stopped on RSZ-0074 on 20 nets"
}
ofe_eco_summary slew

# Data slew on the extracted wires
# The slew repair above estimates every net again from its global route,
# on which none of run R16's 50 pins over 75 ps at SS showed, so it
# changed nothing, and 5 of them, on BUFx2 buffers driving 42 to 44 um
# in the warp unit, were still over after the reroute. The extracted
# wires are therefore read again, and the drivers of nets over the
# limit are sized up on them, one size a round. Flip-flops and clock
# gates keep their size. Done ahead of the slew repair, this stopped
# that repair on EST-0104.
proc ofe_drive { size } {
  set value [string map {p .} [string trimleft [string trimright $size f] x]]
  if { [string index $value 0] == "." } {
    set value "0$value"
  }
  return [expr {$value + ([string index $size end] == "f" ? 0.01 : 0.0)}]
}

proc ofe_next_drive { master_name } {
  set pattern {^(.+?)(x[0-9p]+f?)_(ASAP7_75t_[A-Z]+)$}
  if { [regexp {^(S?DF|ICG)} $master_name] || ![regexp $pattern $master_name all base size suffix] } {
    return ""
  }
  set current [ofe_drive $size]
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if { ![regexp $pattern $name all other_base other_size other_suffix]
           || $other_base != $base || $other_suffix != $suffix
           || [string match *x1p* $other_size] || [string match *xp* $other_size] } {
        continue
      }
      set drive [ofe_drive $other_size]
      if { $drive > $current && ($best == "" || $drive < $best_drive) } {
        set best $name
        set best_drive $drive
      }
    }
  }
  return $best
}

log_cmd read_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
for { set round 1 } { $round <= 8 } { incr round } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set violators [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [utl::teeStringEnd]]
  set resized [dict create]
  foreach {line pin_name} $violators {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    }
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || [dict exists $resized [[$driver getInst] getName]] } {
      continue
    }
    set larger [ofe_next_drive [[[$driver getInst] getMaster] getName]]
    if { $larger == "" } {
      continue
    }
    [$driver getInst] swapMaster [[ord::get_db] findMaster $larger]
    dict set resized [[$driver getInst] getName] 1
  }
  utl::report [format "ECO data slew round %d: %d pins over the limit, %d drivers sized up" \
    $round [expr {[llength $violators] / 2}] [dict size $resized]]
  if { [dict size $resized] == 0 } {
    break
  }
}
ofe_eco_summary sized

# Clock transition at SS
# Clock drivers are sized on the extracted wires, 1 ps inside the limit,
# and nets still over it at their largest driver get repeaters, ahead
# of the setup and hold repairs, which then see the final tree. The
# repeaters are inserted outside an incremental global route, which the
# detailed-routing source of parasitics needs (the insertion stopped on
# a null global route otherwise), so the pass estimates the nets it
# changes from placement.
# A net that gives loads to a repeater is rerouted whole, because its
# old wire still reaches the pins that moved.
source $::env(OFE_FLOW_DIR)/clock_slew_repair.tcl
source $::env(OFE_FLOW_DIR)/cts_groups.tcl
source $::env(OFE_FLOW_DIR)/eco_clock.tcl
set clock_loads [dict create]
foreach net [ofe_clock_nets] {
  dict set clock_loads [$net getName] [llength [$net getITerms]]
}
est::set_parasitics_src placement
ofe_repeat_clock_nets $::env(OFE_ECO_CLOCK_SLEW)
est::set_parasitics_src detailed_routing
set cleared 0
foreach net [ofe_clock_nets] {
  set name [$net getName]
  if { [dict exists $clock_loads $name] && [llength [$net getITerms]] < [dict get $clock_loads $name]
       && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::report "ECO clock nets cut by the clock pass and cleared: $cleared"

log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal \
  -repair_tns 100 -verbose
ofe_eco_summary setup

# Hold
# Setup is met on the routed database, so hold misses are repaired
# without setup margin. With 3 ps of hold margin the repair gave up at
# -10.4 ps on u_cost_array/new_pass[0] (run R7), and with 10 ps it took
# 932 buffers (R5). Without margin it ended at +0.3 ps on estimated
# wires and -2.2 ps on the rerouted ones (R6c). The global-route stage
# now repairs hold with 10 ps of margin, which leaves this pass little.
# The HB delay cells serve as in the tree stage.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
unset_dont_use $hold_cells
log_cmd repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin 0 -verbose
set_dont_use $hold_cells

# Output ports
# Within 80% of the limit, as at global route. This comes after the
# last resizer command, because a swap between them left the buffers
# that repair_design had added without delay.
ofe_upsize_port_buffers [expr {0.8 * 75.0}]

ofe_eco_summary repaired

# ===============================================================
# Legalization and global route
# ===============================================================
# Only the cells that the repair added or resized may move, so that the
# nets of the other cells keep their wires. The other cells are held as
# firm for the placer and released again before the database is written.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name]
       || [dict get $masters_before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
utl::report "ECO cells added or resized: [llength $changed], held in place: [llength $held]"

set locations [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict set locations [$inst getName] [list [$box xMin] [$box yMin]]
}

log_cmd global_route -start_incremental -allow_congestion
log_cmd detailed_placement -incremental

# Row orientation
# The resizer places a new cell unflipped, and the placer leaves a cell
# that needs no move as it is. In run R6c four hold buffers sat unflipped
# in flipped rows, with their supply pins on the opposite rails, and the
# final stage's grid check failed on them.
set flipped 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == [$box yMin]
         && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax] } {
      if { [$inst getOrient] != [$row getOrient] } {
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        incr flipped
      }
      break
    }
  }
}
utl::report "ECO cells set to their row's orientation: $flipped"

log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $changed {
  set box [$inst getBBox]
  if { [dict get $locations [$inst getName]] != [list [$box xMin] [$box yMin]] } {
    incr moved
  }
}
utl::report "ECO cells moved by legalization: $moved"

# A net on a changed cell is rerouted whole, whether or not the global
# router marked it, so that no old wire ends at a pin that has moved.
set cleared 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
utl::report "ECO wires cleared on changed cells: $cleared"

ofe_check_supplies
ofe_report_timing eco_after global_routing

foreach net $::ofe_empty_clock_nets {
  odb::dbNet_destroy $net
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
