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
}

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
