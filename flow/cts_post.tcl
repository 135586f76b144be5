# ---------------------------------------------------------------
# cts_post.tcl  SRAM clocks, propagated constraints and repair
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/checks.tcl

# ===============================================================
# SRAM clock pins
# ===============================================================
# Each SRAM clock pin gets a buffer of its own, a copy of the nearest
# leaf buffer of its clock net, driven from that buffer's input. The SRAM
# is then clocked with the registers that launch its inputs and capture
# its outputs. Joining a leaf net directly put up to 100 um of leaf wire
# after the buffer and clocked the SRAM over 100 ps late. The copy stands
# beside the leaf buffer, because a copy further out lengthens the trunk
# net after the tree was balanced (130 ps of wire delay and 390 ps of
# transition on one trunk net when it stood halfway). The long leaf wire
# to the SRAM is then buffered with the other long clock wires below. A
# leaf is a net below the root, through buffers and inverters only, that
# clocks a register.
proc ofe_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|INV)} $master] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [regexp {^S?DF} $master] } {
        set clocks_register 1
      }
    }
    set driver [$net getFirstOutput]
    if { $clocks_register && $driver != "NULL" } {
      lappend leaves $net [$driver getInst]
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set ::ofe_sram_pin_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set ::ofe_sram_pin_gap   [expr {3 * [$block getDbUnitsPerMicron]}]
foreach {name root_name} $::ofe_sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach {net buffer} [ofe_leaf_nets [$block findNet $root_name]] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 921 "No leaf of $root_name found for the clock pin of $name."
  }
  set source [$best getFirstOutput]
  set leaf_buffer [$source getInst]
  set trunk ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set trunk [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_[regsub -all {[/\[\]]} $name _]"]
  set clock_net [odb::dbNet_create $block "clknet_sram_[regsub -all {[/\[\]]} $name _]"]
  $clock_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $trunk
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $clock_net
    }
  }
  $clock_pin connect $clock_net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  utl::report [format "SRAM %s clocked from a copy of %s, %.1f um away" \
    $name [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]

  # Buffer at the macro pin
  # The wire's resistance into the pin's 25 fF sets the transition there.
  # In run R12 the pins of u_grad and u_ref_census_0, 63 and 49 um from
  # their copies, read 93 and 90 ps at SS and 89 and 86 ps at TT, and a
  # BUFx24 copy still gave 87 ps. A second buffer just outside the pin
  # side of the macro drives the pin, so the long wire carries only a
  # buffer input.
  if { $best_distance > $::ofe_sram_pin_reach } {
    set macro_box [$sram getBBox]
    set pin_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_pin_[regsub -all {[/\[\]]} $name _]"]
    set pin_net [odb::dbNet_create $block "clknet_sram_pin_[regsub -all {[/\[\]]} $name _]"]
    $pin_net setSigType CLOCK
    foreach iterm [$pin_buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $clock_net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $pin_net
      }
    }
    $clock_pin disconnect
    $clock_pin connect $pin_net
    set buffer_width [[$leaf_buffer getMaster] getWidth]
    if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
      set x [expr {[$macro_box xMin] - $::ofe_sram_pin_gap - $buffer_width}]
    } else {
      set x [expr {[$macro_box xMax] + $::ofe_sram_pin_gap}]
    }
    $pin_buffer setLocation $x $pin_y
    $pin_buffer setPlacementStatus PLACED
    utl::report "SRAM $name clock pin driven by a buffer beside the pin"
  }
}

# ===============================================================
# Spread leaves
# ===============================================================
# The tree builder can hang registers that lie in two places on one leaf
# buffer. On run R11's trial tree, each g_fetch_cur gate's leaves drove
# six registers over 54 um, with 74 ps of clock transition at SS. A leaf
# whose registers span more than 25 um is split at the widest gap along
# its longer side, and the far part gets a copy of the leaf buffer,
# driven from the same net and placed at that part's centre. Every
# register keeps its number of stages, so the balance is kept.
set ::ofe_leaf_span [expr {25 * [$block getDbUnitsPerMicron]}]

proc ofe_split_leaf { net } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    # The tree builder's dummy loads go with their part
    if { ![regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]
         && ![string match clkload* [[$iterm getInst] getName]] } {
      return 0
    }
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if { [llength $loads] < 2 } {
    return 0
  }

  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { max($width, $height) <= $::ofe_leaf_span } {
    return 0
  }

  # Widest gap along the longer side
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for { set i 1 } { $i < [llength $loads] } { incr i } {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  set near [lrange $loads 0 [expr {$cut - 1}]]
  set far [lrange $loads $cut end]

  # Copy of the leaf buffer for the far part
  set leaf_buffer [$driver getInst]
  set input_net ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  incr ::ofe_split_count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_split_$::ofe_split_count"]
  set far_net [odb::dbNet_create $block "clknet_split_$::ofe_split_count"]
  $far_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $far_net
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
  }

  # Each buffer at the centre of its part
  foreach {inst part} [list $leaf_buffer $near $buffer $far] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [expr {1 + [ofe_split_leaf $net] + [ofe_split_leaf $far_net]}]
}

set ::ofe_split_count 0
set leaf_nets {}
set pending [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend leaf_nets $net
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set split_leaves 0
foreach net $leaf_nets {
  if { [ofe_split_leaf $net] > 0 } {
    incr split_leaves
  }
}
utl::report "Spread leaves split: $split_leaves, leaf buffer copies: $::ofe_split_count"

# Leaf buffers at their registers
# The tree builder leaves a leaf buffer at its branch point. In run R12
# the buffer of one g_fetch_cur[0] leaf stood 41 um from its nine
# registers, whose clock pins read 46.1 ps at TT. A leaf buffer more
# than 12 um from the centre of its registers is moved there, which puts
# the wire on its input, where it drives one pin.
set leaf_reach [expr {12 * [$block getDbUnitsPerMicron]}]
set moved_leaves 0
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set xs {}
  set ys {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]
         && ![string match clkload* [[$iterm getInst] getName]] } {
      set registers_only 0
      break
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { !$registers_only || [llength $xs] == 0 } {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set leaf_buffer [$driver getInst]
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  if { abs($buffer_x - $x) + abs($buffer_y - $y) > $leaf_reach } {
    $leaf_buffer setLocation $x $y
    $leaf_buffer setPlacementStatus PLACED
    incr moved_leaves
  }
}
utl::report "Leaf buffers moved to their registers: $moved_leaves"

# ===============================================================
# Wide gated branch nets
# ===============================================================
# The tree builder underestimates the wires of the gated subtrees. In
# run R12 the root buffer of the refinement line buffer drove 16
# buffers spread over 116 um, whose inputs read 76 to 83 ps at SS, and
# a trial that moved leaf buffers to their registers left the nets
# above them 60 to 70 um wide, with 79 ps at global route. A
# buffer-driven net below a clock gate with at least 4 loads spread
# over more than 60 um is cut into two equal halves along its longer
# side, and the far half gets a copy of the driver. Both drivers stand
# at the centre of their halves, and each load keeps its number of
# stages.
set ::ofe_wide_span  [expr {60 * [$block getDbUnitsPerMicron]}]
set ::ofe_wide_loads 4

proc ofe_split_wide { net } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if { [llength $loads] < $::ofe_wide_loads } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $width + $height <= $::ofe_wide_span } {
    return 0
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut [expr {[llength $loads] / 2}]
  set near [lrange $loads 0 [expr {$cut - 1}]]
  set far [lrange $loads $cut end]

  set branch_buffer [$driver getInst]
  set input_net ""
  foreach iterm [$branch_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  incr ::ofe_wide_count
  set buffer [odb::dbInst_create $block [$branch_buffer getMaster] "clkbuf_wide_$::ofe_wide_count"]
  set far_net [odb::dbNet_create $block "clknet_wide_$::ofe_wide_count"]
  $far_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $far_net
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
  }

  foreach {inst part} [list $branch_buffer $near $buffer $far] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [expr {1 + [ofe_split_wide $net] + [ofe_split_wide $far_net]}]
}

# Nets below the clock gates
set gated_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    lappend gated_nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

set ::ofe_wide_count 0
set wide_nets 0
foreach net $gated_nets {
  if { [ofe_split_wide $net] > 0 } {
    incr wide_nets
  }
}
utl::report "Wide gated nets split: $wide_nets, branch buffer copies: $::ofe_wide_count"

# Long clock wires
# Clock wires over 70 um get repeaters, which keeps the SRAM leaf nets
# and the spread branches of the ungated tree within the transition
# limit.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 70
global_connect
detailed_placement

# ===============================================================
# Propagated constraints
# ===============================================================
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(OFE_FUNC_SDC)
source $::env(OFE_FLOW_DIR)/scan_enable.tcl
set_propagated_clock [all_clocks]

# Clock transition at SS
# The drivers are sized ahead of the balance, which then sees their
# delays, and again after it for the delay buffers that the balance
# adds. The target leaves room for the routed wires, which are longer
# than the placement estimate.
source $::env(OFE_FLOW_DIR)/clock_slew_repair.tcl
ofe_repair_clock_slew $::env(OFE_CTS_CLOCK_SLEW) {estimate_parasitics -placement}
source $::env(OFE_FLOW_DIR)/cts_balance.tcl
ofe_repair_clock_slew $::env(OFE_CTS_CLOCK_SLEW) {estimate_parasitics -placement}
detailed_placement
source $::env(OFE_FLOW_DIR)/port_clocks.tcl
estimate_parasitics -placement
ofe_report_timing clock_tree_before_repair

# ===============================================================
# Timing repair
# ===============================================================
repair_timing_helper
detailed_placement
check_placement -verbose

ofe_check_supplies
ofe_report_timing clock_tree
