# ---------------------------------------------------------------
# ofe_func.sdc  functional mode constraints of ofe
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================
create_clock -name clk     -period 909  [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===============================================================
# Mode
# ===============================================================
# Scan shift and test mode are off, so every scan flop captures its D
# input, resets come from their synchronizers, and the stream and
# register handshakes are live. The flow sets OFE_FLOW_SCAN_FREE to
# leave scan_en and test_mode free. A net that a case analysis holds
# constant is never buffered or repaired, and test_mode crosses the die
# to every reset bypass. scan_en also gets its hold repair on the scan
# input paths. Both are then timed as tester inputs with 40% of the
# period, like the scan pins, and bound in the flow by scan_enable.tcl.
if {![info exists ::env(OFE_FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_input_delay -clock clk -max [expr {0.4 * 909}] [get_ports {scan_en test_mode}]
    set_input_delay -clock clk -min 0                  [get_ports {scan_en test_mode}]

    # With no case analysis left, OpenSTA stops propagating the tie
    # cells' constants, and the scan flops of the constant top bits of
    # the cost lanes' row chains read as unconstrained endpoints.
    set tie_low [get_cells -quiet -hierarchical -filter "ref_name =~ TIELO*"]
    if {[llength $tie_low] > 0} {
        set_case_analysis 0 [get_pins -of_objects $tie_low -filter "direction == output"]
    }
}

# ===============================================================
# Port environment
# ===============================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===============================================================
# Derates
# ===============================================================
# Aging is a late-only derate at the slow corner, kept out of the
# Liberty so that hold sees unaged early delays. A flow session that
# names no corner takes the slow values.
set aging 1.00
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq "slow"} {
    set aging 1.05
}

set_timing_derate -cell_delay -late  [expr {1.05 * $aging}]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay  -late  1.05
set_timing_derate -net_delay  -early 0.95

# The fakeram macros have only a typical view, used at every corner.
set_timing_derate -cell_delay -late  [expr {1.10 * $aging}] [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -early 0.90                    [get_lib_cells */fakeram_*]

# ===============================================================
# clk interfaces
# ===============================================================
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set stream_inputs  [get_ports -filter {direction == input}  {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter {direction == output} {s_axis_* m_axis_*}]
set_input_delay  {*}$core_edge -max 400 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 450 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# Scan pins are idle here but still reach the ends of each chain, so
# they keep the 40% share of their chain clock that they have in shift.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [expr {0.4 * 909}] $core_scan_in
set_input_delay  {*}$core_edge -min 0                  $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.4 * 909}] $core_scan_out
set_output_delay {*}$core_edge -min 0                  $core_scan_out

# ===============================================================
# reg_clk interfaces
# ===============================================================
set port_edge [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$port_edge -max 2500 $register_inputs
set_input_delay  {*}$port_edge -min 0    $register_inputs
set_output_delay {*}$port_edge -max 2500 $register_outputs
set_output_delay {*}$port_edge -min 0    $register_outputs

set_input_delay  {*}$port_edge -max [expr {0.4 * 5000}] [get_ports {scan_in[7]}]
set_input_delay  {*}$port_edge -min 0                   [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max [expr {0.4 * 5000}] [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0                   [get_ports {scan_out[7]}]

# ===============================================================
# Resets
# ===============================================================
# Each reset pin feeds only the first stage of its ofe_sync chains. The
# zero input delay gives the pin a launch clock for check_setup, and the
# bound below replaces its setup check.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ===============================================================
# Crossings between clk and reg_clk
# ===============================================================
# The register port crosses by level synchronizers on its request and
# acknowledge, with address, write data and read data held under them.
# reg_we, reg_addr and reg_wdata go straight to the core, so the bound
# into clk is their 2.5 ns input budget plus one core period. The bound
# into reg_clk is one core period.
set_max_delay [expr {2500 + 909}] -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ===============================================================
# Design rules
# ===============================================================
set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]
