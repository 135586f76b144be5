# ---------------------------------------------------------------
# port_clocks.tcl  port register clocks held near the mean arrival
# ---------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# and the chip clocks its side of each stream to that mean. A register
# on a port path that the tree clocks much earlier eats into its port's
# budget, so it gets a buffer of its own in front of its clock pin,
# one stage a round, until it is within 15 ps of the mean at SS. Late
# registers are left as built. Needs the SDC read with the tree built.

set ofe_port_clock_cell   BUFx2_ASAP7_75t_L
set ofe_port_clock_window 15.0
set ofe_port_clock_rounds 4

# Port registers
# The scan ports count too. Sign-off holds every register on a port
# path to the mean, and in run R11 the first flop of chain 6
# (u_refine/tag1_cur_high, behind scan_in[6]) was 56.6 ps early at SS.
set port_inputs  [get_ports -filter {direction == input} {s_axis_* m_axis_* reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set port_outputs [get_ports -filter {direction == output} {s_axis_* m_axis_* reg_ack reg_rdata* scan_out*}]

# Only flops count. Clock gates and SRAMs on these paths keep their
# clocks, since a buffer there would move whole subtrees.
proc ofe_flop_clock_pin { pin } {
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  if { $cell == "NULL" || ![regexp {^S?DF} [$cell name]] } {
    return ""
  }
  return [$instance find_pin CLK]
}

set port_register_pins {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set clock_pin [ofe_flop_clock_pin $pin]
  if { $clock_pin != "" && $clock_pin != "NULL" } {
    dict set port_register_pins $clock_pin 1
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set clock_pin [ofe_flop_clock_pin $pin]
  if { $clock_pin != "" && $clock_pin != "NULL" } {
    dict set port_register_pins $clock_pin 1
  }
}
utl::report "Port registers: [dict size $port_register_pins]"

# Rounds
set block [ord::get_db_block]
set inserted 0
for { set round 1 } { $round <= $ofe_port_clock_rounds } { incr round } {
  estimate_parasitics -placement

  # Registers earlier than the window, grouped by their clock net
  set early {}
  set worst 0.0
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if { ![dict exists $means slow] } {
      utl::error FLW 931 "No slow-corner clock arrival for $clock."
    }
    set mean [sta::time_sta_ui [dict get $means slow]]
    dict for {pin corners} $pins {
      if { ![dict exists $port_register_pins $pin] } {
        continue
      }
      set offset [expr {$mean - [sta::time_sta_ui [dict get $corners slow]]}]
      set worst [expr {max($worst, $offset)}]
      if { $offset > $ofe_port_clock_window } {
        dict lappend early [get_full_name [$pin net]] $pin
      }
    }
  }
  utl::report [format "Port clock round %d: earliest register %.1f ps before the mean, %d clock nets to delay" \
    $round $worst [dict size $early]]
  if { [dict size $early] == 0 } {
    break
  }

  # One buffer in front of each group
  dict for {net loads} $early {
    incr inserted
    insert_buffer -buffer_cell $ofe_port_clock_cell -net $net -load_pins $loads \
      -buffer_name clkbuf_port_$inserted -net_name clknet_port_$inserted
  }
}
utl::report "Port clock buffers inserted: $inserted"

foreach net [$block getNets] {
  if { [string match clknet_port_* [$net getName]] } {
    $net setSigType CLOCK
  }
}
