# ---------------------------------------------------------------
# eco_clock.tcl  clock transition repair on the routed block
# ---------------------------------------------------------------

# A clock net still over the target at its largest driver is limited by
# its wire. On the routed block its far loads get a repeater halfway
# between the driver and their centre, which halves the wire on either
# side of it. Cutting the loads in two at the driver, as the tree stage
# does, shortens no wire: R15's tree kept both root nets at 63 ps at SS
# that way, and a repeater on one of them brought it to 36 ps.
# Nets that the pass changes are estimated from placement in this
# session, and the rest keep their extracted parasitics.
proc ofe_repeat_clock_nets { target } {
  set changed_total 0
  for { set round 1 } { $round <= 8 } { incr round } {
    set over 0
    set resized 0
    set repeated 0
    set worst 0.0
    set stuck [dict create]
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
      set master [[$inst getMaster] getName]
      set larger [ofe_next_size $master]
      if { $larger != "" } {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr resized
        continue
      }
      if { ![regexp {_(ASAP7_75t_[A-Z]+)$} $master all suffix] || [ofe_repeat_clock_net $net $target BUFx24_$suffix] == 0 } {
        dict set stuck [$net getName] [format "%.1f ps, driven by %s" $slew $master]
        continue
      }
      incr repeated
    }
    utl::report [format "ECO clock round %d: %d nets over %.1f ps, worst %.1f ps, %d drivers resized, %d repeaters" \
      $round $over $target $worst $resized $repeated]
    incr changed_total [expr {$resized + $repeated}]
    if { $resized + $repeated == 0 } {
      break
    }
  }
  dict for {name reason} $stuck {
    utl::report "Clock net $name over the target after the ECO clock pass: $reason"
  }
  return $changed_total
}

# Repeater for the loads of one net that read over the target
proc ofe_repeat_clock_net { net target buffer } {
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if { [get_property $pin slew_max] <= $target } {
      continue
    }
    lappend pins $pin
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { [llength $pins] == 0 } {
    return 0
  }
  set count [llength $pins]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / $count) / 2.0 / $units}]
  set y [expr {($driver_y + $sum_y / $count) / 2.0 / $units}]

  set before [lmap pin $pins { get_property $pin arrival_max_rise }]

  # The command numbers the names it is given
  insert_buffer -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
    -buffer_name clkbuf_repeat -net_name clknet_repeat

  set after [lmap pin $pins { get_property $pin arrival_max_rise }]
  set shift [expr {([tcl::mathop::+ {*}$after] - [tcl::mathop::+ {*}$before]) / $count}]
  set removed [ofe_hold_clock_arrival [lmap pin $pins { sta::sta_to_db_pin $pin }] $shift]
  utl::report [format "ECO clock repeater on %s: %d loads %.1f ps later, %d raise buffers removed below them" \
    [$net getName] $count $shift $removed]
  return 1
}

# Raise buffers below delayed loads
# A repeater delays the loads it takes, and with them every register
# below. In run R16 two repeaters near the root of the ungated tree made
# its registers, the port registers among them, 35 ps later than the
# mean at SS. Most paths there pass through the tree stage's raise
# buffers (BUFx12, 21.5 ps each at SS in R16), so as many of them as the
# repeater's delay amounts to are taken out on each path below it. Their
# input nets are rerouted. Their output nets are left empty until the
# session's last estimate, since the global router keeps their routes
# and an estimate on a destroyed net crashed the ECO session.
set ::ofe_raise_delay 21.5
set ::ofe_empty_clock_nets {}

proc ofe_hold_clock_arrival { iterms shift } {
  set count [expr {int(round($shift / $::ofe_raise_delay))}]
  if { $count <= 0 } {
    return 0
  }
  set removed 0
  set pending [lmap iterm $iterms { list [$iterm getInst] $count }]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] inst left
    set pending [lrange $pending 1 end]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|ICG)} $master] } {
      continue
    }
    set output [ofe_output_net $inst]
    if { $output == "NULL" } {
      continue
    }
    set loads [ofe_loads $output]
    if { $left > 0 && [string match BUF* $master] && [regexp {clkbuf_raise_[0-9]+$} [$inst getName]] } {
      set input [ofe_input_net $inst]
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $inst
      lappend ::ofe_empty_clock_nets $output
      if { [$input getWire] != "NULL" } {
        odb::dbWire_destroy [$input getWire]
      }
      incr removed
      incr left -1
    }
    foreach load $loads {
      lappend pending [list [$load getInst] $left]
    }
  }
  return $removed
}
