# ---------------------------------------------------------------
# scan_swap.tcl  replace every flop by its scan twin
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan flops have QN only and no reset, so DFFHQN and DFFLQN
# are the only flops with a twin. The instance is rebuilt under its own
# name because swapMaster refuses masters with extra pins.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    if { [regexp {^DFF} $master_name] } {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  if { $module != "NULL" } {
    $module addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Chains are stitched after placement. Until then SI takes the
  # flop's own output, so that no scan input floats.
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}

utl::report "Scan swap: $swapped flops replaced by SDFH or SDFL"
foreach other $others {
  utl::warn FLW 911 "Flop without a scan twin: $other"
}

ofe_check_constraints
