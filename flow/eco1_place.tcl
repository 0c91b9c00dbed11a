# ==============================================================================
# eco1_place.tcl : new cells placed beside their fan-in, start cells held
# ==============================================================================

source flow/eco1_common.tcl
load_libraries

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Seeds
# ------------------------------------------------------------------------------

remove_fillers
set kept [lock_start_cells]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points a cell is drawn to: the driver of each input and the loads of each
# output, where these are placed. New cells count at their seeds.
proc attractors {inst} {
  global seeds
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || !(($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal]))} {
        continue
      }
      if {[dict exists $seeds [$other_inst getName]]} {
        lappend points [dict get $seeds [$other_inst getName]]
      } elseif {![is_new $other_inst] && [$other_inst isPlaced]} {
        lappend points [centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] placed x y
      if {$placed} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Restored registers stay on their sibling, whose clock leaf they share.
# Gates start at the mean of their placed neighbours, in passes until every
# one has some, and are then moved to the mean of all their neighbours, new
# ones included, until the chains through them have straightened.
set siblings {}
foreach register [dict get $plan registers] {
  dict set siblings [string map {[ \\[ ] \\]} [dict get $register name]] [find_inst [dict get $register sibling]]
}
set gates {}
set seeds {}
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    continue
  }
  if {[dict exists $siblings [$inst getName]]} {
    dict set seeds [$inst getName] [centre [dict get $siblings [$inst getName]]]
  } else {
    lappend gates $inst
  }
}
set waiting $gates
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set points [attractors $inst]
    if {[llength $points]} {
      dict set seeds [$inst getName] [mean $points]
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "[llength $left] new cells have no placed neighbour, such as [[lindex $left 0] getName]"
  }
  set waiting $left
}

set passes 0
while {$passes < 200} {
  incr passes
  set shift 0
  foreach inst $gates {
    set old [dict get $seeds [$inst getName]]
    set point [mean [attractors $inst]]
    dict set seeds [$inst getName] $point
    set shift [expr {max($shift, abs([lindex $point 0] - [lindex $old 0]) + abs([lindex $point 1] - [lindex $old 1]))}]
  }
  if {$shift < $dbu / 10} {
    break
  }
}
puts [format "Seeds settled after %d passes, last shift %.3f um" $passes [expr {$shift / double($dbu)}]]

dict for {name point} $seeds {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr {round([lindex $point 0]) - [$master getWidth] / 2}]
  set y [expr {round([lindex $point 1]) - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set seeds $name [list $x $y]
}
puts "New cells seeded: [dict size $seeds]"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set start_places {}
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

detailed_placement
check_placement -verbose

set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "legalization moved [llength $moved] start cells, such as [lrange $moved 0 4]"
}

set largest 0
set total 0
dict for {name seed} $seeds {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
  set total [expr {$total + $distance}]
}
puts [format "New cells moved from their seeds: %.2f um on average, %.2f um at most" \
  [expr {$total / max(1, [dict size $seeds])}] $largest]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes back before any detailed route, as in the release flow, so that
# decap cells are routed around
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

restore_start_cells $kept
check_start_cells "placement"

write_outputs

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Every net by its placement, routed or not
estimate_parasitics -placement
load_constraints
estimate_parasitics -placement
report_state "after placement, placement parasitics"
report_new_paths ${report}_new_paths.rpt
