# ---------------------------------------------------------------
# slew_repair.tcl  output port transition repair
# ---------------------------------------------------------------

# repair_design leaves the net from a port buffer to its output port
# alone, even where the buffer is placed far from the port. In run R11
# m_axis_tdata[62] read 120.6 ps at global route behind a BUFx3 placed
# 70 um away, and still 83.9 ps with the buffer upsized to BUFx24.

# ===============================================================
# Lookups
# ===============================================================
set ::ofe_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Next stronger buffer of the same threshold voltage, or "" for none
proc ofe_stronger_buffer { cell } {
  if { ![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $cell all size flavor] } {
    return ""
  }
  set index [lsearch -exact $::ofe_buffer_sizes $size]
  if { $index < 0 || $index == [llength $::ofe_buffer_sizes] - 1 } {
    return ""
  }
  return [lindex $::ofe_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
}

# Worst transition over both edges and every corner loaded
proc ofe_pin_slew { pin } {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc ofe_port_driver { port } {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ===============================================================
# Repairs
# ===============================================================
# Move
# A port buffer whose port is over the target is placed next to its
# port, which puts the long wire on the buffer's input net, where
# repair_design can mend it. The caller legalizes the move.
proc ofe_move_port_buffers { target } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach port [all_outputs] {
    set driver [ofe_port_driver $port]
    if { $driver == "NULL" || [ofe_pin_slew $port] <= $target } {
      continue
    }
    set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - $height) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $driver setLocation $x $y
    incr moved
  }
  utl::report "Output port buffers moved to their ports: $moved"
  return $moved
}

# Upsize
# The master is swapped in the database, so that no resizer command
# may follow in the same session: the next one stops on EST-0104.
proc ofe_upsize_port_buffers { target } {
  set steps 0
  foreach port [all_outputs] {
    set driver [ofe_port_driver $port]
    if { $driver == "NULL" } {
      continue
    }
    while { [ofe_pin_slew $port] > $target } {
      set stronger [ofe_stronger_buffer [[$driver getMaster] getName]]
      if { $stronger == "" } {
        utl::warn FLW 950 [format "Output port %s stays at %.1f ps behind %s." \
          [get_full_name $port] [ofe_pin_slew $port] [[$driver getMaster] getName]]
        break
      }
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      incr steps
    }
  }
  utl::report "Output port buffers upsized: $steps steps"
  return $steps
}
