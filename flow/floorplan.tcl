# ==============================================================================
# floorplan.tcl : outline, SRAM row, pins and taps
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(IN_NETLIST)
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Netlist area
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin (SDFH), because they are
# swapped before placement starts.
set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      lappend srams [list $bank $inst]
    }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {[llength $srams] != 8} {
  error "expected 8 $sram_master instances under g_bank\[b\], found [llength $srams]"
}
set srams [lsort -integer -index 0 $srams]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set sram         [$db findMaster $sram_master]
set sram_width   [um [$sram getWidth]]
set sram_height  [um [$sram getHeight]]
set channel      19.0
set west_column  20.0
set row_width    [expr {8 * $sram_width + 4 * $channel}]

set target_utilization 0.48
set needed_area  [expr {($cell_area + $macro_area) / $target_utilization}]
set needed_width [expr {max(sqrt(1.5 * $needed_area), $row_width + $west_column)}]

# The core height goes in steps of 2.16 um (8 rows, 45 M4 tracks), so the SRAMs
# against the north edge have their M4 pins on tracks. A width of 1.5 times that
# is a whole number of sites. The step nearest the target is taken, unless the
# SRAM row needs more.
set height_step  2.16
set steps        [expr {int(round($needed_width / 1.5 / $height_step))}]
if {1.5 * $steps * $height_step < $row_width + $west_column} {
  incr steps
}
set core_height  [expr {$steps * $height_step}]
set core_width   [expr {1.5 * $core_height}]

# Margins in the same 3:2 ratio keep the die 3:2 too
set margin_x     3.24
set margin_y     2.16
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $tracks_setup

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Netlist area      cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Die               %.2f x %.2f um" $die_width $die_height]
puts [format "Core              %.2f x %.2f um (%.2f %.2f %.2f %.2f)" \
  $core_width $core_height $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Start utilization %.1f %%" [expr {100 * $start_utilization}]]

# ------------------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------------------

# Pairs face a shared pin channel: the even bank is mirrored (pins east), the
# odd one is not (pins west), and neighbouring pairs abut on their pinless sides.
# The row stands against the north edge and flush with the east edge, so the
# west column takes all spare width.
set row_x0     [expr {$core_x1 - $row_width}]
set row_y0     [expr {$core_y1 - $sram_height}]
set pair_pitch [expr {2 * $sram_width + $channel}]

set channels {}
foreach entry $srams {
  lassign $entry bank inst
  set x [expr {$row_x0 + ($bank / 2) * $pair_pitch}]
  if {$bank % 2 == 0} {
    set orientation MY
    lappend channels [list [expr {$x + $sram_width}] [expr {$x + $sram_width + $channel}]]
  } else {
    set orientation R0
    set x [expr {$x + $sram_width + $channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %d  %-40s %-2s at %8.3f %8.3f" $bank [$inst getName] $orientation $x $row_y0]
}

# ------------------------------------------------------------------------------
# Taps and channel rows
# ------------------------------------------------------------------------------

# The 2 um halo leaves 15 um rows in a 19 um channel
set halo 2.0
cut_rows \
  -halo_width_x $halo \
  -halo_width_y $halo

# Abutting rows share a well, so taps in every other row reach both wells of
# the rows between them. Each even row, and the top one, gets taps at most
# 2 x 25 um apart, centred in every row piece. A piece of an odd row that its
# neighbours leave more than 25 um from a tap in either well gets its own.
# The kit allows 30 um from a cell to a tap. A piece within reach of its
# west end, such as a channel row, has its tap there, clear of the channel
# blockage below.
set tap_reach  25.0
set tap_master [$db findMaster $tap_cell]
set tap_width  [um [$tap_master getWidth]]

set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [um [$box xMin]] [um [$box xMax]] $row]
}
set level_keys [lsort -integer [dict keys $levels]]
set top_level  [expr {[llength $level_keys] - 1}]

set tap_count 0
proc place_tap {row x} {
  global block tap_master tap_width tap_count
  set box    [$row getBBox]
  set pitch  [[$row getSite] getWidth]
  set x0     [$box xMin]
  set dbu    [$block getDbUnitsPerMicron]
  set limit  [expr {[$box xMax] - round($tap_width * $dbu)}]
  set site_x [expr {$x0 + round(($x * $dbu - $x0) / double($pitch)) * $pitch}]
  set site_x [expr {max($x0, min($limit, $site_x))}]
  set inst [odb::dbInst_create $block $tap_master TAP_$tap_count]
  incr tap_count
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [$box yMin]
  $inst setPlacementStatus LOCKED
  return [expr {$site_x / double($dbu) + $tap_width / 2}]
}

set taps_at {}
for {set level 0} {$level <= $top_level} {incr level} {
  dict set taps_at $level {}
  if {$level % 2 && $level != $top_level} {
    continue
  }
  foreach piece [dict get $levels [lindex $level_keys $level]] {
    lassign $piece x0 x1 row
    if {$x1 - $x0 <= $tap_reach} {
      dict lappend taps_at $level [place_tap $row $x0]
      continue
    }
    set count [expr {int(ceil(($x1 - $x0) / (2 * $tap_reach)))}]
    set step  [expr {($x1 - $x0) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      dict lappend taps_at $level [place_tap $row [expr {$x0 + ($i + 0.5) * $step}]]
    }
  }
}

# Stretches of a row piece farther than the reach from every tap given
proc uncovered {x0 x1 taps} {
  global tap_reach
  set gaps {}
  set from $x0
  foreach tap [lsort -real $taps] {
    set to [expr {min($x1, $tap - $tap_reach)}]
    if {$to > $from} {
      lappend gaps [list $from $to]
    }
    set from [expr {max($from, $tap + $tap_reach)}]
  }
  if {$from < $x1} {
    lappend gaps [list $from $x1]
  }
  return $gaps
}

for {set level 1} {$level < $top_level} {incr level 2} {
  set below [dict get $taps_at [expr {$level - 1}]]
  set above [dict get $taps_at [expr {$level + 1}]]
  foreach piece [dict get $levels [lindex $level_keys $level]] {
    lassign $piece x0 x1 row
    set own {}
    foreach neighbours [list $below $above] {
      foreach gap [uncovered $x0 $x1 [concat $neighbours $own]] {
        lassign $gap from to
        if {$x1 - $x0 <= $tap_reach} {
          lappend own [place_tap $row $x0]
          continue
        }
        while {$from < $to} {
          set tap [place_tap $row [expr {min($from + $tap_reach, $to)}]]
          lappend own $tap
          set from [expr {$tap + $tap_reach}]
        }
      }
    }
  }
}
puts [format "Taps              %d in %d row levels" $tap_count [llength $level_keys]]

set min_row_width 14.0
set channel_rows {}
foreach span $channels {
  lassign $span left right
  set rows 0
  set narrowest 1e9
  set row_left  $left
  set row_right $right
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {$x0 < $left - 0.01 || $x1 > $right + 0.01} {
      continue
    }
    incr rows
    set narrowest [expr {min($narrowest, $x1 - $x0)}]
    set row_left  [expr {max($row_left, $x0)}]
    set row_right [expr {min($row_right, $x1)}]
  }
  if {$rows == 0 || $narrowest < $min_row_width} {
    error [format "channel %.2f-%.2f: %d rows, narrowest %.2f um (least %.1f)" $left $right $rows $narrowest $min_row_width]
  }
  puts [format "Channel %8.3f-%8.3f  %3d rows of %.2f um" $left $right $rows $narrowest]
  lappend channel_rows [list $row_left $row_right]
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The global placer may fill each channel to half, which keeps the other half
# for the bank datapaths' growth and the hold buffers at the SRAM pins. The
# blockage stops short of the taps at the rows' west ends, since the legality
# check counts a fixed cell under any blockage as a fault.
foreach span $channel_rows {
  lassign $span left right
  set x0 [expr {$left + $tap_width}]
  set x1 [expr {$right - $tap_width}]
  create_blockage -region [list $x0 $row_y0 $x1 $core_y1] -max_density 50
}

# ------------------------------------------------------------------------------
# Through-bus pins
# ------------------------------------------------------------------------------

# Bit i of xbar_in (south) and xbar_out (north) share one x on an M5 track,
# in the gaps between the grid's M5 strap pairs. pdn.tcl draws the straps with
# the same width, spacing, pitch and offset.
set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   5.376
set strap_offset  2.000
set strap_clear   0.400
set pair_low      [expr {-$strap_width / 2 - $strap_clear}]
set pair_high     [expr {1.5 * $strap_width + $strap_spacing + $strap_clear}]

set slots {}
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
foreach track [$m5_grid getGridX] {
  set x [um $track]
  if {$x < $core_x0 + 1.0 || $x > $core_x1 - 1.0} {
    continue
  }
  set phase [expr {fmod($x - $core_x0 - $strap_offset, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  if {$phase > $pair_high && $phase < $strap_pitch + $pair_low} {
    lappend slots $x
  }
}

set bus_in  {xbar_in_valid}
set bus_out {xbar_out_valid}
for {set i 0} {[$block findBTerm "xbar_in_data\[$i\]"] ne "NULL"} {incr i} {
  lappend bus_in  "xbar_in_data\[$i\]"
  lappend bus_out "xbar_out_data\[$i\]"
}
set bits [llength $bus_in]
if {$bits > [llength $slots]} {
  error "$bits through-bus bits for [llength $slots] M5 places"
}
set step [expr {double([llength $slots]) / $bits}]
for {set i 0} {$i < $bits} {incr i} {
  set x [lindex $slots [expr {int($i * $step)}]]
  place_pin -pin_name [lindex $bus_in  $i] -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name [lindex $bus_out $i] -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Edge pins
# ------------------------------------------------------------------------------

# West: notices in bank order, bank 0 at the north
set slice [expr {$die_height / 8.0}]
for {set bank 0} {$bank < 8} {incr bank} {
  set top    [expr {$die_height - $bank * $slice}]
  set bottom [expr {$top - $slice}]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match "notice${bank}_*" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $bottom $top]
}

# East: everything else, below the SRAM row
set names {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(notice\d|xbar_)} [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set east_top [expr {$row_y0 - $halo}]
set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $margin_y $east_top]

# A grade keeps release 1.1's pins, so that it drops into the same slice
# floorplan: every pin takes the layer, shape and status of its row in
# PIN_TABLE, written from release 1.1's floorplan by scripts/pin_table.py.
# The through-bus pins, placed above by the same rule, must equal theirs.
if {$flow_grade ne ""} {
  set tech  [$db getTech]
  set table [open $::env(PIN_TABLE)]
  set rows  [split [string trim [read $table]] \n]
  close $table
  if {[llength $rows] != [llength [$block getBTerms]]} {
    error "[llength $rows] pins in $::env(PIN_TABLE), [llength [$block getBTerms]] in the design"
  }
  foreach row $rows {
    lassign [split $row \t] name layer status x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_TABLE) is not in the design"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins]} {
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[llength $bpins] != 1 || $shape ne [list $layer $x0 $y0 $x1 $y1]} {
        error "pin $name is placed at $shape, release 1.1 has $layer $x0 $y0 $x1 $y1"
      }
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  puts "Pins taken from release 1.1: [llength $rows]"
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

report_design_area
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
