# ---------------------------------------------------------------
# pins.tcl  stream pins south, register and scan pins west
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/columns.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set geometry [ofe_columns]

# Ports of a bus in bit order, or a single port
proc ofe_ports { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port != "NULL" } {
    return [list $name]
  }
  set bits {}
  foreach port [$block getBTerms] {
    if { [regexp "^${name}\\\[(\\d+)\\\]\$" [$port getName] -> index] } {
      lappend bits [list $index [$port getName]]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 909 "Port $name not found."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Nearest track of a layer to a coordinate across its preferred direction
proc ofe_on_track { layer_name value } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $value) < abs($best - $value) } {
      set best $track
    }
  }
  return $best
}

proc ofe_place { name layer x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] == "VERTICAL" } {
    set size [list $width 0.5]
  } else {
    set size [list 0.5 $width]
  }
  place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# South edge
# Each stream group is spread evenly under its band, west to east,
# with neighbouring pins on alternate layers.
set output_group [concat [ofe_ports m_axis_tdata] m_axis_tvalid m_axis_tready m_axis_tlast]
set input_group [concat [ofe_ports s_axis_tdata] s_axis_tvalid s_axis_tready s_axis_tlast \
  [ofe_ports s_axis_tuser]]

set placed {}
foreach {group band} [list $output_group band_a $input_group band_b] {
  lassign [dict get $geometry $band] west east
  set step [expr {double($east - $west) / [llength $group]}]
  set index 0
  foreach name $group {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [ofe_on_track $layer [expr {round($west + ($index + 0.5) * $step)}]]
    ofe_place $name $layer $x [$die yMin]
    lappend placed $name
    incr index
  }
}

# West edge
# clk and rst_n sit at mid-height, the register port stacks upward and
# the scan pins downward, at a fixed pitch so that the group stays in
# or near the mid-height macro channel.
set above [concat reg_clk reg_rst_n reg_req reg_we [ofe_ports reg_addr] [ofe_ports reg_wdata] \
  reg_ack [ofe_ports reg_rdata]]
set below [concat scan_en test_mode [ofe_ports scan_in] [ofe_ports scan_out]]
set pitch [expr {round(0.192 * $dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set west_pins [list clk M6 [expr {$middle + $pitch / 2}] rst_n M4 [expr {$middle - $pitch / 2}]]
set index 1
foreach name $above {
  set layer [expr {$name == "reg_clk" || $index % 2 == 0 ? "M6" : "M4"}]
  lappend west_pins $name $layer [expr {$middle + $pitch / 2 + $index * $pitch}]
  incr index
}
set index 1
foreach name $below {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  lappend west_pins $name $layer [expr {$middle - $pitch / 2 - $index * $pitch}]
  incr index
}
foreach {name layer y} $west_pins {
  ofe_place $name $layer [$die xMin] [ofe_on_track $layer $y]
  lappend placed $name
}

# Every port must have a place in the pin plan
set missing {}
foreach port [$block getBTerms] {
  if { [lsearch -exact $placed [$port getName]] < 0 && [$port getSigType] == "SIGNAL" } {
    lappend missing [$port getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 910 "Ports outside the pin plan: [join $missing]"
}
utl::report "Pins: [llength $placed] placed, [llength $output_group] under band A, [llength $input_group] under band B"
