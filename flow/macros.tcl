# ---------------------------------------------------------------
# macros.tcl  SRAM columns, channel blockages and macro checks
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/columns.tcl
source $::env(OFE_FLOW_DIR)/checks.tcl

set geometry [ofe_columns]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set llx [dict get $geometry llx]
set lly [dict get $geometry lly]
set ury [dict get $geometry ury]
set macro_width [dict get $geometry macro_width]
set snap_up [dict get $geometry snap_up]
set snap_down [dict get $geometry snap_down]

set y_grid [ofe_macro_y_grid]

# Column plan
set columns {
  u_flow_a        c1  MY  north
  u_flow_b        c1  MY  south
  u_grad          c2  R0  north
  u_ref_pixels_0  c2  R0  south
  u_ref_pixels_1  c3  MY  north
  u_cur_census    c3  MY  south
  u_ref_census_0  c4  R0  north
  u_ref_census_1  c4  R0  south
  u_ref_census_2  c5  MY  north
  u_ref_census_3  c5  MY  south
  u_ref_census_4  c6  R0  north
  u_ref_census_5  c6  R0  south
}

set channel_bottom $lly
set channel_top $ury
foreach {wrapper column orient end} $columns {
  set inst [ofe_find_macro $wrapper]
  set height [[$inst getMaster] getHeight]
  set x [dict get $geometry $column]
  if { $end == "south" } {
    set y $lly
    set channel_bottom [expr {max($channel_bottom, $y + $height)}]
  } else {
    set y [{*}$snap_down $lly $y_grid [expr {$ury - $height}]]
    set channel_top [expr {min($channel_top, $y)}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Current pixels at the north end of band A, clear of C1
set inst [ofe_find_macro u_cur_pixels]
set height [[$inst getMaster] getHeight]
set x [{*}$snap_up $llx [dict get $geometry site_width] \
  [expr {[dict get $geometry c1] + $macro_width + round($::env(OFE_CP_CHANNEL) * $dbu)}]]
set y [{*}$snap_down $lly $y_grid [expr {$ury - $height}]]
place_macro -macro_name [$inst getName] -orientation MY \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Trunk corridor blockages
# The clock trunk runs east along the middle of the mid-height channel,
# so a corridor of up to 20 um there takes only buffers. The rest of a
# taller channel stays open to the band logic.
set row_height [dict get $geometry row_height]
set channel [expr {$channel_top - $channel_bottom}]
set corridor [expr {min($channel, round(20.0 * $dbu / $row_height) * $row_height)}]
set corridor_bottom [{*}$snap_down $lly $row_height [expr {$channel_bottom + ($channel - $corridor) / 2}]]
set corridor_top [expr {min($channel_top, $corridor_bottom + $corridor)}]
foreach {first last} {c1 c1 c2 c3 c4 c5 c6 c6} {
  set x0 [dict get $geometry $first]
  set x1 [expr {[dict get $geometry $last] + $macro_width}]
  create_blockage -soft -region [list \
    [expr {double($x0) / $dbu}] [expr {double($corridor_bottom) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($corridor_top) / $dbu}]]
}
utl::report [format "Macro channel %.3f um high, trunk corridor from %.3f to %.3f um" \
  [expr {double($channel) / $dbu}] \
  [expr {double($corridor_bottom) / $dbu}] [expr {double($corridor_top) / $dbu}]]

ofe_check_macros
