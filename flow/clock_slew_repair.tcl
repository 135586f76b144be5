# ---------------------------------------------------------------
# clock_slew_repair.tcl  clock driver sizing at the slow corner
# ---------------------------------------------------------------

# The installed timer does not apply set_max_transition -clock_path to
# clock pins, and repair_design leaves clock nets alone, so every stage
# that changes the clock wires holds them to the clock limit here. The
# flow's sessions time at SS with the aging derate, so the transitions
# read below are the slow corner's. A net with a pin over the target
# gets the next drive strength of its driver's family, and the rounds
# repeat because a larger driver loads the net above it.
# A net that is still over the target at its largest driver is limited
# by its wire, not its driver. Run R14's worst routed clock net was a
# BUFx24 delay buffer driving three loads up to 69 um away in three
# directions (247 um of routed wire, 92.6 ps at SS). Such a net is cut
# in two along the longer side of its loads, and the far half gets a
# copy of the driver placed beside the original, so that the net above
# gains one input pin and no wire.
set ::ofe_clock_families {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  INV {xp33 xp67 x1 x2 x3 x4 x5 x6 x8 x11 x13}
  ICG {x1 x2 x3 x4 x5}
}

proc ofe_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|INV)} $master]
           || ([string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK") } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc ofe_net_worst_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc ofe_next_size { master } {
  if { ![regexp {^(BUF|INV|ICG)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master all family size suffix] } {
    return ""
  }
  set sizes [dict get $::ofe_clock_families $family]
  set index [lsearch -exact $sizes $size]
  if { $index < 0 || $index == [llength $sizes] - 1 } {
    return ""
  }
  return "$family[lindex $sizes [expr {$index + 1}]]_$suffix"
}

proc ofe_split_clock_net { net } {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]

  # Copy of the driver, clock gates with their enables
  set count 1
  while { [$block findInst "clkbuf_copy_$count"] != "NULL" || [$block findNet "clknet_copy_$count"] != "NULL" } {
    incr count
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_copy_$count"]
  set far_net [odb::dbNet_create $block "clknet_copy_$count"]
  $far_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $copy_iterm connect $far_net
    } elseif { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      $copy_iterm connect [$iterm getNet]
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return 1
}

# Returns the number of drivers resized or copied. The caller refreshes the
# parasitics of its stage before each round.
proc ofe_repair_clock_slew { target parasitics_command } {
  set resized 0
  for { set round 1 } { $round <= 12 } { incr round } {
    eval $parasitics_command
    set stuck [dict create]
    set changed 0
    set over 0
    set copied 0
    set worst 0.0
    foreach net [ofe_clock_nets] {
      set slew [ofe_net_worst_slew $net]
      if { $slew > $worst } {
        set worst $slew
      }
      if { $slew <= $target } {
        continue
      }
      incr over
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        dict set stuck [$net getName] [format "%.1f ps, driven by a port" $slew]
        continue
      }
      set inst [$driver getInst]
      set larger [ofe_next_size [[$inst getMaster] getName]]
      if { $larger == "" } {
        if { [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && [ofe_split_clock_net $net] } {
          incr copied
          incr changed
          continue
        }
        dict set stuck [$net getName] [format "%.1f ps, driven by %s" $slew [[$inst getMaster] getName]]
        continue
      }
      # The clock gates are on the dont-use list for synthesis and repair,
      # so the master is swapped in the database.
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr changed
    }
    utl::report [format "Clock slew round %d: %d nets over %.1f ps, worst %.1f ps, %d drivers resized, %d copied" \
      $round $over $target $worst [expr {$changed - $copied}] $copied]
    incr resized $changed
    if { $changed == 0 } {
      break
    }
  }
  # Supplies of the copies
  global_connect
  dict for {name reason} $stuck {
    utl::report "Clock net $name over the target at its largest driver: $reason"
  }
  return $resized
}
