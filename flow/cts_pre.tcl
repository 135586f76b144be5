# ---------------------------------------------------------------
# cts_pre.tcl  clock ports, clock gates and SRAM pins before the tree
# ---------------------------------------------------------------

set block [ord::get_db_block]

# ===============================================================
# Clock port buffers
# ===============================================================
# The port is driven by a BUFx2 outside the block, which cannot drive
# the wire to a root buffer at the centre of the tree within the 45 ps
# clock transition limit. A buffer at each clock pin takes the port net,
# and the tree is built from its output. In run R11 a BUFx4 there gave
# 122 ps of transition on the wire to the root, so it is a BUFx16f.
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${port}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ===============================================================
# Clock gates
# ===============================================================
# ofe_icg instantiates ICGx1, whose output cannot drive the root buffer
# of a gated subtree across its group within 45 ps. The gates are sized
# up to ICGx4 here, since the resizer may not use ICG cells.
set stronger_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $stronger_gate
    incr gates
  }
}
utl::report "Clock gates sized to ICGx4: $gates"

# Gates over two register clusters
# Placement can leave a gated group in two clusters far apart. In run
# R16 the compute gate of the refinement unit clocked about 400
# registers around its own place and 130 some 80 um north of them,
# whose leaves hung on two extra repeaters and came out up to 108 ps
# after the rest of the group at SS, the latest registers of the routed
# block. Each gate's registers are split in two by a few rounds of
# two-means clustering. Where the centres stand more than 60 um apart
# and the smaller cluster holds at least 16 registers, the far cluster
# gets a copy of the gate, with the same enable and test enable, so
# that the tree builder reaches each cluster from its own gate.
set cluster_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set cluster_minimum 16
set cloned_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] < 2 * $cluster_minimum } {
    continue
  }

  # Two-means from the extremes of the longer side
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for { set round 0 } { $round < 8 } { incr round } {
    set parts {{} {}}
    foreach load $loads {
      lassign $load iterm x y
      set distances [lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset parts $side [concat [lindex $parts $side] [list $load]]
    }
    if { [llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0 } {
      break
    }
    set centres [lmap part $parts {
      list [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}] \
           [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
    }]
  }
  if { [llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0 } {
    continue
  }
  lassign $centres near_centre far_centre
  set apart [expr {abs([lindex $near_centre 0] - [lindex $far_centre 0]) + abs([lindex $near_centre 1] - [lindex $far_centre 1])}]
  set far [expr {[llength [lindex $parts 0]] <= [llength [lindex $parts 1]] ? 0 : 1}]
  if { $apart <= $cluster_reach || [llength [lindex $parts $far]] < $cluster_minimum } {
    continue
  }

  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
  set copy_net [odb::dbNet_create $block "[$gated_net getName]_far"]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $copy_iterm connect $copy_net
    } elseif { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      $copy_iterm connect [$iterm getNet]
    }
  }
  foreach load [lindex $parts $far] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[lindex $centres $far]
  $copy setPlacementStatus PLACED
  incr cloned_gates
  utl::report [format "Clock gate %s copied for %d of its %d registers, %.1f um from the rest" \
    [$inst getName] [llength [lindex $parts $far]] [llength $loads] [expr {$apart / 1000.0}]]
}
utl::report "Clock gates copied for far register clusters: $cloned_gates"

# Each gate at the centre of its registers
# Placement puts a gate beside its enable logic. In run R11 the warp
# unit's gate stood 87 um from its 934 registers, so its subtree began
# with a long wire, four repeaters and a root net of 91 um, and those
# registers were the latest of the block (541 ps against a mean of
# 459 ps at SS). The enable path has the whole period and is repaired
# with the rest.
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_gates
}
utl::report "Clock gates moved to the centre of their registers: $moved_gates"
detailed_placement
global_connect

# ===============================================================
# SRAM clock pins
# ===============================================================
# The tree builder gives macros a tree of their own, which clocks them
# well ahead of the registers and costs hundreds of hold buffers. Their
# clock pins are taken off here and joined to the register tree once it
# is built (cts_post.tcl).
set ::ofe_sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::ofe_sram_clocks [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::report "SRAM clock pins taken off the tree: [expr {[llength $::ofe_sram_clocks] / 2}]"
