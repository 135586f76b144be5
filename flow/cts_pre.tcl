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
