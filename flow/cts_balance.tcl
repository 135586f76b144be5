# ---------------------------------------------------------------
# cts_balance.tcl  delay chains trimmed on late clock subtrees
# ---------------------------------------------------------------

# The tree builder balances the 125 gated subtrees against each other
# with chains of delay buffers, sized on its own wire model. On run R11's
# tree the small gated groups came out up to 80 ps after the large ones
# at SS, and the skew over the registers of clk was 119 ps with
# placement parasitics and 149 ps routed. Here a chain buffer is taken
# out wherever every register below it stays at or after the target,
# which is the arrival that 10% of the registers reach. A chain buffer
# is a buffer that is the only load of its input net, with both nets
# shorter than 25 um, so that no long wire is left undriven.
# Needs the SDC read with the tree built and placement parasitics.

set ofe_balance_quantile  0.10
set ofe_balance_tolerance 5.0
set ofe_balance_rounds    8
set ofe_balance_length    25.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc ofe_net_length { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

source $::env(OFE_FLOW_DIR)/cts_groups.tcl

# Chain buffers of the clk tree
set root_net [[$block findBTerm clk] getNet]
set chain {}
set pending [list $root_net]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [ofe_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|ICG)} $master] } {
      continue
    }
    if { [string match ICG* $master] && [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set output [ofe_output_net $inst]
    if { $output == "NULL" } {
      continue
    }
    lappend pending $output
    if { [string match BUF* $master] && [llength [ofe_loads $net]] == 1
         && [ofe_net_length $net] <= $ofe_balance_length * $units
         && [ofe_net_length $output] <= $ofe_balance_length * $units } {
      lappend chain [$inst getName]
    }
  }
}
utl::report "Clock chain buffers: [llength $chain]"

ofe_map_clock_pins

# Rounds
set removed 0
for { set round 1 } { $round <= $ofe_balance_rounds } { incr round } {
  estimate_parasitics -placement

  set arrivals {}
  foreach pin [ofe_sinks_below $root_net] {
    dict set arrivals $pin [ofe_arrival $pin]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set count [llength $sorted]
  set target [lindex $sorted [expr {int($ofe_balance_quantile * $count)}]]
  utl::report [format "Clock balance round %d: %d registers, %.1f to %.1f ps, target %.1f ps" \
    $round $count [lindex $sorted 0] [lindex $sorted end] $target]

  # Candidates by the room left below their earliest register
  set candidates {}
  foreach name $chain {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set delay [expr {[ofe_arrival "$name/Y"] - [ofe_arrival "$name/A"]}]
    set sinks [ofe_sinks_below [ofe_output_net $inst]]
    if { [llength $sinks] == 0 } {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $sinks { dict get $arrivals $pin }]]
    set room [expr {$earliest - $delay - ($target - $ofe_balance_tolerance)}]
    if { $room >= 0 } {
      lappend candidates [list $name $room $sinks]
    }
  }

  # One buffer a subtree each round, since the arrivals below it move
  set touched {}
  set round_removed 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name room sinks
    set overlap 0
    foreach pin $sinks {
      if { [dict exists $touched $pin] } {
        set overlap 1
        break
      }
    }
    if { $overlap } {
      continue
    }
    foreach pin $sinks {
      dict set touched $pin 1
    }

    set inst [$block findInst $name]
    set input [ofe_input_net $inst]
    set output [ofe_output_net $inst]
    foreach iterm [ofe_loads $output] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr round_removed
  }
  incr removed $round_removed
  if { $round_removed == 0 } {
    break
  }
}
utl::report "Clock chain buffers removed: $removed"

# Early groups
ofe_raise_groups
