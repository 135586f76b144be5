# ---------------------------------------------------------------
# place_fence.tcl  cost array fence in band C for global placement
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/columns.tcl

set geometry [ofe_columns]
set block [ord::get_db_block]
set halo [expr {round($::env(OFE_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
lassign [dict get $geometry band_c] west east

# Without a fence, run R2 placed the cost array on both sides of column
# C4/C5, and global route took its nets across the column through the
# mid-height channel. The fence holds the array in band C while global
# placement runs and keeps other units out, and global_place_post.tcl
# removes it, so that the buffers added later need no group.
set region [odb::dbRegion_create $block cost_array]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$west + $halo}] [dict get $geometry lly] \
  [expr {$east - $halo}] [dict get $geometry ury]
set group [odb::dbGroup_create $region cost_array]

set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_cost_array(/|\\?\.)} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 920 "No cost array instance found for the band C fence."
}
utl::report "Cost array fence: $members instances in band C"
