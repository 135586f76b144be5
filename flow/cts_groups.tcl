# ---------------------------------------------------------------
# cts_groups.tcl  clock groups and early-group delay buffers
# ---------------------------------------------------------------

proc ofe_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set name [[$iterm getMTerm] getName]
      if { [string match ICG* [[$inst getMaster] getName]] && $name != "CLK" } {
        continue
      }
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ofe_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ofe_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register clock pins below a net, through buffers, inverters and gates
proc ofe_sinks_below { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [ofe_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|ICG)} $master] } {
        if { [string match ICG* $master] && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        set output [ofe_output_net $inst]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [regexp {^S?DF} $master] } {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc ofe_arrival { pin_name } {
  if { ![dict exists $::ofe_balance_pins $pin_name] } {
    utl::error FLW 951 "Clock pin $pin_name not found in the timing graph."
  }
  return [get_property [dict get $::ofe_balance_pins $pin_name] arrival_max_rise]
}

# Timing pins by database name, since hierarchical names with brackets
# do not match as get_pins patterns
proc ofe_map_clock_pins {} {
  set block [ord::get_db_block]
  set ::ofe_balance_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::ofe_balance_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ ICG*"] {
    set name [[sta::sta_to_db_inst $cell] getName]
    set inst [$block findInst $name]
    set net [ofe_input_net $inst]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      foreach pin [get_pins -of_objects $cell] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set ::ofe_balance_pins "$name/[[$iterm getMTerm] getName]" $pin
      }
    }
  }
}

# ===============================================================
# Early gated groups
# ===============================================================
# The largest gated groups (the census line buffer, the sweep lanes,
# the warp unit and the window register, 10,600 registers together)
# come out earliest, 60 to 80 ps before the refinement line buffer and
# the tile control words, whose subtrees the tree builder underestimates
# and which no chain buffer can shorten. Each gate, and each leaf of the
# ungated tree, whose registers arrive more than half a buffer before
# the arrival that 90% of the registers reach gets one BUFx12 ahead of
# its clock pin a round. This trades some mean insertion for less skew
# and less hold repair.
set ::ofe_raise_cell     BUFx12_ASAP7_75t_SL
set ::ofe_raise_quantile 0.90
set ::ofe_raise_rounds   4
set ::ofe_raise_window   12.0

proc ofe_raise_groups {} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm clk] getNet]

  # Groups: each gate with its registers, and each leaf of the ungated
  # tree with its own
  set gates {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [ofe_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [ofe_output_net $inst]
      if { $output == "NULL" } {
        continue
      }
      if { [string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend gates [list "[$inst getName]/CLK" [ofe_sinks_below $output]]
      } elseif { [regexp {^(BUF|INV)} $master] } {
        set registers 0
        foreach load [ofe_loads $output] {
          if { [regexp {^S?DF} [[[$load getInst] getMaster] getName]] } {
            incr registers
          }
        }
        if { $registers > 0 } {
          lappend gates [list "[$inst getName]/A" [ofe_sinks_below $output]]
        } else {
          lappend pending $output
        }
      }
    }
  }

  set raised 0
  set target ""
  for { set round 1 } { $round <= $::ofe_raise_rounds } { incr round } {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [ofe_sinks_below $root_net] {
      dict set arrivals $pin [ofe_arrival $pin]
    }
    if { $target == "" } {
      set sorted [lsort -real [dict values $arrivals]]
      set target [lindex $sorted [expr {int($::ofe_raise_quantile * [llength $sorted])}]]
    }

    set round_raised 0
    foreach gate $gates {
      lassign $gate pin_name sinks
      if { [llength $sinks] == 0 } {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks { dict get $arrivals $pin }]] / double([llength $sinks])}]
      if { $mean >= $target - $::ofe_raise_window } {
        continue
      }
      set clock_pin [dict get $::ofe_balance_pins $pin_name]
      incr raised
      incr round_raised
      insert_buffer -buffer_cell $::ofe_raise_cell -net [get_full_name [$clock_pin net]] -load_pins [list $clock_pin] \
        -buffer_name clkbuf_raise_$raised -net_name clknet_raise_$raised
      [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
    }
    utl::report [format "Clock raise round %d: target %.1f ps, %d gates delayed" $round $target $round_raised]
    if { $round_raised == 0 } {
      break
    }
  }
  utl::report "Clock gate delay buffers inserted: $raised"
  return $raised
}
