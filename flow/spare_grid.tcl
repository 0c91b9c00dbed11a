# ==============================================================================
# spare_grid.tcl : regions and island grid of the spare cells
# ==============================================================================

# Row pieces of the full width lie below the SRAM row, pieces west of the
# first SRAM form the west column (w), and the others stand in the channel
# between two SRAMs (c0 to c3, from the west). The rows below the SRAM row
# form region s.
proc spare_regions {block} {
  set core  [$block getCoreArea]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $srams]} {
    error "no SRAM in the design"
  }
  set srams [lsort -integer -index 0 $srams]
  set sram_x0 [lindex $srams 0 0]

  set gaps {}
  for {set index 1} {$index < [llength $srams]} {incr index} {
    set left  [lindex $srams [expr {$index - 1}] 1]
    set right [lindex $srams $index 0]
    if {$right > $left} {
      lappend gaps [list $left $right]
    }
  }

  set regions [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
      dict lappend regions s $row
    } elseif {[$box xMax] <= $sram_x0} {
      dict lappend regions w $row
    } else {
      set channel [lsearch -exact [lmap gap $gaps {
        expr {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]}
      }] 1]
      if {$channel < 0} {
        error "row [$row getName] lies in no region"
      }
      dict lappend regions c$channel $row
    }
  }
  return $regions
}

# Each region gets the fewest islands, in a grid of equal cells, for which no
# point of it, edges included, lies more than REACH um (Manhattan) from an
# island centre. Returns {name region x y} for each island centre, in
# database units, and prints each region's grid.
proc spare_grid {block regions reach} {
  set dbu [$block getDbUnitsPerMicron]
  set islands {}
  foreach region [lsort [dict keys $regions]] {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach row [dict get $regions $region] {
      set box [$row getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set width  [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]

    set best {}
    for {set rows 1} {$rows <= 8} {incr rows} {
      set half_y [expr {$height / (2.0 * $rows)}]
      if {$half_y >= $reach} {
        continue
      }
      set columns [expr {max(1, int(ceil($width / (2.0 * ($reach - $half_y)) - 1e-9)))}]
      if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $rows]
      }
    }
    lassign $best columns rows
    set farthest [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
    puts [format "Region %-3s %7.2f x %6.2f um at (%7.2f %7.2f)  %d x %d islands, farthest point %.1f um" \
      $region $width $height [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $columns $rows $farthest]

    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        switch -- [string index $region 0] {
          s       { set name [format "s%02d" [expr {$j * $columns + $i}]] }
          w       { set name [format "w%02d" $j] }
          default { set name $region$j }
        }
        set cx [expr {int($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
        set cy [expr {int($y0 + ($j + 0.5) * ($y1 - $y0) / $rows)}]
        lappend islands [list $name $region $cx $cy $farthest]
      }
    }
  }
  return $islands
}
