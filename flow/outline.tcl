# ---------------------------------------------------------------
# outline.tcl  die and core from the synthesized area
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/columns.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized areas
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Core on the row and site grid
set site [ofe_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $::env(OFE_UTILIZATION)}]
set core_height [expr {sqrt($core_target / $::env(OFE_ASPECT))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$::env(OFE_ASPECT) * $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# The south macro of a column stands on the core edge and the north
# one within a macro grid step of the other edge, so the channel
# between them is whatever height is left over.
set channel [expr {$core_height - 2 * $macro_height}]
if { $channel < 10.0 } {
  utl::error FLW 901 [format "Core height %.2f um leaves a %.2f um channel between macros." \
    $core_height $channel]
}

set inset $::env(OFE_CORE_INSET)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset \
  [expr {$inset + $core_width}] [expr {$inset + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $inset + $core_width}] [expr {2 * $inset + $core_height}]]

utl::report [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, channel %.2f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $channel]
