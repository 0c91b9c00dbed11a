# ==============================================================================
# spares.tcl : islands of spare cells for metal-only changes
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The partial blockages over the SRAM channels only cap the global placer's
# density, and the legalizer would treat them as closed. They are removed
# here, as detailed placement removes them, so that the channel islands
# stand in their own channel's rows.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
# Island grid
# ------------------------------------------------------------------------------

# A grid point at most 33 um (Manhattan) from every point of a region leaves
# 7 um of the 40 um rule for the island's own extent and its sites
source flow/spare_grid.tcl

set reach        33.0
set region_rows  [spare_regions $block]
set islands      [spare_grid $block $region_rows $reach]

# ------------------------------------------------------------------------------
# Ring islands
# ------------------------------------------------------------------------------

# Registers of the ring clock, through its buffers and clock gates
proc clock_sinks {port} {
  global block
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match SDFH* $name]} {
        lappend sinks $inst
      } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# The two islands nearest the ring's registers on average take its spare flops
set ring_sinks [clock_sinks ring_clk]
if {![llength $ring_sinks]} {
  error "no register on ring_clk"
}
set ranked {}
foreach island $islands {
  lassign $island name region cx cy
  set sum 0
  foreach inst $ring_sinks {
    lassign [$inst getLocation] x y
    incr sum [expr {abs($x - $cx) + abs($y - $cy)}]
  }
  lappend ranked [list $name [expr {$sum / [llength $ring_sinks]}]]
}
set ring_islands [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 1] {lindex $entry 0}]
puts "Ring registers: [llength $ring_sinks], spare ring flops in islands [join $ring_islands {, }]"

# ------------------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------------------

# function master count tie (the net on every input)
set mix {
  flop     SDFHx1_ASAP7_75t_R  2 low
  ringflop SDFHx1_ASAP7_75t_R  2 low
  nand2    NAND2x1_ASAP7_75t_R 4 high
  nor2     NOR2x1_ASAP7_75t_R  2 low
  inv      INVx1_ASAP7_75t_R   2 low
  aoi22    AOI22x1_ASAP7_75t_R 1 high
  oai22    OAI22x1_ASAP7_75t_R 1 low
  xnor2    XNOR2x1_ASAP7_75t_R 1 low
  buf      BUFx4_ASAP7_75t_R   1 low
  hold     HB1xp67_ASAP7_75t_R 1 low
  tiehi    TIEHIx1_ASAP7_75t_R 1 -
  tielo    TIELOx1_ASAP7_75t_R 1 -
}

set clock_net    [[$block findBTerm clk] getNet]
set ring_net     [[$block findBTerm ring_clk] getNet]
set scan_net     [[$block findBTerm scan_en] getNet]
foreach net [list $clock_net $ring_net $scan_net] {
  if {$net eq "NULL"} {
    error "clk, ring_clk or scan_en has no net"
  }
}

# ------------------------------------------------------------------------------
# Placement on sites
# ------------------------------------------------------------------------------

# Rows of the island, three high, filled from the west, are placed on the
# sites of the region's rows nearest the centre and clear of every fixed
# cell. The cells are then fixed, so that legalization moves the placed
# logic around them.
set island_rows 3

proc row_at {rows y} {
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  global blocked
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

set created 0
foreach island $islands {
  lassign $island name region cx cy
  set rows [dict get $region_rows $region]

  # Cells of the island, largest first within its rows
  set cells {}
  foreach {function master count tie} $mix {
    if {$function eq "ringflop" && $name ni $ring_islands} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $function $index [$db findMaster $master] $tie]
    }
  }
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 2] getWidth]
  }
  set line_width [expr {int(ceil($total / double($island_rows)))}]
  set lines {{}}
  set used 0
  foreach cell $cells {
    set width [[lindex $cell 2] getWidth]
    if {$used > 0 && $used + $width > $line_width * 1.15} {
      lappend lines {}
      set used 0
    }
    lset lines end [concat [lindex $lines end] [list $cell]]
    incr used $width
  }
  set span 0
  foreach line $lines {
    set width 0
    foreach cell $line {
      incr width [[lindex $cell 2] getWidth]
    }
    set span [expr {max($span, $width)}]
  }

  # Search outwards from the centre, a site at a time, for a free place
  set base [row_at $rows $cy]
  if {$base eq "NULL"} {
    error "island $name: no row of region $region at y [um $cy]"
  }
  set site   [[$base getSite] getWidth]
  set height [[$base getSite] getHeight]
  set first_y [expr {[[$base getBBox] yMin] - ([llength $lines] / 2) * $height}]
  set placed 0
  for {set step 0} {$step < 400 && !$placed} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {$cx - $span / 2 + $sign * $step * $site}]
      set spots {}
      set free 1
      for {set line 0} {$line < [llength $lines] && $free} {incr line} {
        set y [expr {$first_y + $line * $height}]
        set row [row_at $rows $y]
        if {$row eq "NULL"} {
          set free 0
          break
        }
        set box [$row getBBox]
        set x [expr {[$box xMin] + round(($x0 - [$box xMin]) / double($site)) * $site}]
        foreach cell [lindex $lines $line] {
          set width [[lindex $cell 2] getWidth]
          if {$x < [$box xMin] || $x + $width > [$box xMax] || [overlaps $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
            set free 0
            break
          }
          lappend spots [list $cell $x $y [$row getOrient]]
          incr x $width
        }
      }
      if {$free} {
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "island $name: no free place near ([um $cx] [um $cy])"
  }

  # Cells, tie nets and connections
  set nets [dict create]
  foreach tie {high low} {
    dict set nets $tie [odb::dbNet_create $block spare_${name}_$tie]
  }
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach spot $spots {
    lassign $spot cell x y orient
    lassign $cell function index master tie
    set inst [odb::dbInst_create $block $master spare_${name}_${function}_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend blocked [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + $height}]]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + [$master getWidth])}]
    set y1 [expr {max($y1, $y + $height)}]
    incr created
    switch -- $function {
      tiehi {
        [$inst findITerm H] connect [dict get $nets high]
        $inst setDoNotTouch 1
      }
      tielo {
        [$inst findITerm L] connect [dict get $nets low]
        $inst setDoNotTouch 1
      }
      flop -
      ringflop {
        # Fixed but free to the tree builder, which must connect the clock
        [$inst findITerm D] connect [dict get $nets low]
        [$inst findITerm SE] connect $scan_net
        [$inst findITerm CLK] connect [expr {$function eq "flop" ? $clock_net : $ring_net}]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $nets $tie]
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  puts [format "Island %-3s %-3s %2d cells at (%7.2f %7.2f) to (%7.2f %7.2f)" $name $region [llength $spots] \
    [um $x0] [um $y0] [um $x1] [um $y1]]
}
puts "Spare cells: $created in [llength $islands] islands"

global_connect

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
