# ---------------------------------------------------------------
# columns.tcl  macro columns and logic bands of the core
# ---------------------------------------------------------------

proc ofe_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 912 "Site $::env(PLACE_SITE) not found."
}

# Macro origins sit on the row grid and on the M4 track grid at once,
# so that the left-edge pins of every macro land on a track.
proc ofe_macro_y_grid { } {
  set row_height [[ofe_site] getHeight]
  set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set a $row_height
  set b $m4_pitch
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$row_height * $m4_pitch / $a}]
}

# Geometry in database units. Columns C1 and C6 stand on the core
# edges, C2/C3 and C4/C5 are back-to-back pairs, and the three logic
# bands A, B and C share what is left equally.
proc ofe_columns { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macro_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]

  set llx [$core xMin]
  set lly [$core yMin]
  set urx [$core xMax]
  set ury [$core yMax]
  set band [expr {([$core dx] - 6 * $macro_width) / 3}]

  set up [list apply {{origin grid value} {
    expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}
  }}]
  set down [list apply {{origin grid value} {
    expr {$origin + (($value - $origin) / $grid) * $grid}
  }}]

  dict set geometry llx $llx
  dict set geometry lly $lly
  dict set geometry urx $urx
  dict set geometry ury $ury
  dict set geometry site_width $site_width
  dict set geometry row_height $row_height
  dict set geometry macro_width $macro_width

  set c1 $llx
  set a_west [expr {$c1 + $macro_width}]
  set c2 [{*}$up $llx $site_width [expr {$a_west + $band}]]
  set c3 [{*}$up $llx $site_width [expr {$c2 + $macro_width}]]
  set b_west [expr {$c3 + $macro_width}]
  set c4 [{*}$up $llx $site_width [expr {$b_west + $band}]]
  set c5 [{*}$up $llx $site_width [expr {$c4 + $macro_width}]]
  set c_west [expr {$c5 + $macro_width}]
  set c6 [{*}$down $llx $site_width [expr {$urx - $macro_width}]]

  foreach name {c1 c2 c3 c4 c5 c6} {
    dict set geometry $name [set $name]
  }
  dict set geometry band_a [list $a_west $c2]
  dict set geometry band_b [list $b_west $c4]
  dict set geometry band_c [list $c_west $c6]
  dict set geometry snap_up $up
  dict set geometry snap_down $down
  return $geometry
}

# Yosys may join the wrapper and macro instance names with a dot,
# escaped or not, where the netlist was flattened.
proc ofe_find_macro { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    if { [regexp "^${wrapper}(/|\\\\?\\.)u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 902 "Macro of $wrapper matched [llength $found] instances."
  }
  return [lindex $found 0]
}
