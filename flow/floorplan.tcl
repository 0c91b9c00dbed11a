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

# A row under 14 um beside a macro is dropped with no tap, so the 2 um halo
# leaves 15 um rows in a 19 um channel.
set halo 2.0
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo \
  -halo_width_y   $halo

set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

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
    set taps 0
    foreach tap $tap_boxes {
      lassign $tap tap_x0 tap_y0 tap_x1
      if {$tap_y0 == [$box yMin] && $tap_x0 >= [$box xMin] && $tap_x1 <= [$box xMax]} {
        incr taps
      }
    }
    if {$taps == 0} {
      error "channel row [$row getName] at x [format %.2f $x0] has no tap"
    }
  }
  if {$rows == 0 || $narrowest < $min_row_width} {
    error [format "channel %.2f-%.2f: %d rows, narrowest %.2f um (least %.1f)" $left $right $rows $narrowest $min_row_width]
  }
  puts [format "Channel %8.3f-%8.3f  %3d rows of %.2f um, each with taps" $left $right $rows $narrowest]
  lappend channel_rows [list $row_left $row_right]
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The global placer may fill each channel to half, which keeps the other half
# for the bank datapaths' growth and the hold buffers at the SRAM pins. The
# blockage stops short of the endcaps, since the legality check counts a fixed
# cell under any blockage as a fault.
set endcap_width [um [[$db findMaster $tap_cell] getWidth]]
foreach span $channel_rows {
  lassign $span left right
  set x0 [expr {$left + $endcap_width}]
  set x1 [expr {$right - $endcap_width}]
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

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

report_design_area
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
