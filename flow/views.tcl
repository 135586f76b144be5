# ---------------------------------------------------------------
# views.tcl  hand-off timing view or SDC of the routed block
# ---------------------------------------------------------------

set out_dir $::env(OFE_VIEW_DIR)

foreach library $::env(OFE_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(OFE_VIEW_ODB)
source $::env(OFE_FLOW_DIR)/set_rc.tcl
read_spef $::env(OFE_VIEW_SPEF)

# The SDC places its port delays against the mean clock arrival at the
# registers, which needs the propagated tree and the parasitics first.
set ::clock_tree_built 1
read_sdc $::env(OFE_VIEW_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# ===============================================================
# SDC of one mode
# ===============================================================
if { $::env(OFE_VIEW_KIND) == "sdc" } {
  write_sdc -no_timestamp $out_dir/ofe_$::env(OFE_VIEW_MODE).sdc
  exit
}

# ===============================================================
# Timing model of one corner
# ===============================================================
# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output delays
# and hides hold misses at the top. The SDC comes without
# set_driving_cell, because write_timing_model adds the driving cell's
# delay at the clock port to every arc. The top supplies its own source
# latency.
set corner $::env(OFE_VIEW_CORNER)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ofe_$corner -cell_name ofe $out_dir/ofe_$corner.lib

# Corner-free views, from the slow session only
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/ofe.lef
  write_verilog $out_dir/ofe.v
  write_verilog -include_pwr_gnd $out_dir/ofe.pg.v
}
