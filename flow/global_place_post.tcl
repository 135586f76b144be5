# ---------------------------------------------------------------
# global_place_post.tcl  scan chains, gates and timing after placement
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/checks.tcl

# Band C fence
set block [ord::get_db_block]
foreach region [$block getRegions] {
  utl::report "Fence [$region getName] removed after global placement"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Chains are stitched here, once every flop has a location, and the
# detailed placement that follows legalizes nothing new.
source $::env(OFE_FLOW_DIR)/scan_stitch.tcl

ofe_check_constraints
ofe_check_macros
ofe_check_supplies
ofe_report_timing global_place
