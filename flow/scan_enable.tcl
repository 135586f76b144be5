# ---------------------------------------------------------------
# scan_enable.tcl  flow bound on the test control paths
# ---------------------------------------------------------------

# The flow leaves scan_en and test_mode free, so that their nets are
# buffered and the scan input paths are timed and repaired for hold.
# Both pins change only between shift and capture, or between test and
# function, while the tester waits, and both sign-off modes hold them
# constant. Their paths are bound by the shift period less the tester's
# 40% share, as the reset pins are in mode shift. Without the bound, the
# 23,000-load scan enable tree and the reset bypass of test_mode would be
# timed at 909 ps and hide every functional path. They have no hold
# requirement for the same reason, and their input delay names no clock
# latency, so a hold check would ask for the whole insertion delay in
# buffers.
if { [info exists ::env(OFE_FLOW_SCAN_FREE)] } {
  set_max_delay 6000 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
