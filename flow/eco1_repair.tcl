# ==============================================================================
# eco1_repair.tcl : setup and hold repair of the new logic, and its route
# ==============================================================================

source flow/eco1_common.tcl
load_libraries

extract ${report}_before.spef
load_constraints
read_spef ${report}_before.spef

# Hold is repaired to a few picoseconds above zero, to cover the difference
# between this extraction and sign-off's own, as in the release flow. Setup
# gets a margin too, because the new paths are the block's slowest.
set setup_margin 20
set hold_margin  5

proc violations {} {
  set count 0
  foreach scene $::scenes {
    foreach side {max min} {
      set margin [expr {$side eq "max" ? $::setup_margin : $::hold_margin}]
      incr count [llength [find_timing_paths -path_delay $side -scenes $scene \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
    }
  }
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  incr count [llength [regexp -all -inline {VIOLATED} $limits]]
  return $count
}

report_state "before repair, extracted"
set before [violations]
puts "Endpoints under their margins and pins over their limits before repair: $before"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Start cells are locked and untouchable, and so are the nets that the ECO
# left as they were, so that repair sizes and buffers the new logic alone.
# The flags that release 1.1 had are put back afterwards.
set start_nets [read_start_nets]
set before_repair [current_signatures]
set changed {}
foreach net [changed_nets $start_nets] {
  dict set changed [$net getName] 1
}

remove_fillers
set kept [lock_start_cells]
set touch_flags {}
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    dict set touch_flags inst [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
foreach net [signal_nets] {
  if {![dict exists $changed [$net getName]]} {
    dict set touch_flags net [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
puts "Nets open to repair: [dict size $changed]"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement

dict for {name flag} [dict get $touch_flags inst] {
  [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} [dict get $touch_flags net] {
  [$block findNet $name] setDoNotTouch $flag
}
restore_start_cells $kept

# Fill goes back before the route, as in the placement stage
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ------------------------------------------------------------------------------
# Route of what repair touched
# ------------------------------------------------------------------------------

set touched 0
dict for {name pins} [current_signatures] {
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Nets touched by repair: $touched"
global_route -end_incremental -congestion_report_file ${report}_congestion.rpt

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -output_drc           ${report}_drc.rpt \
  -verbose              1

set violations 0
set stream [open ${report}_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $stream
puts "Router violations: $violations"
puts "Antenna violations: [check_antennas -report_file ${report}_antenna.rpt]"

check_start_cells "repair"
write_outputs

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

extract ${report}_after.spef
report_state "after repair, extracted"
puts "Endpoints under their margins and pins over their limits after repair: [violations]"
report_new_paths ${report}_new_paths.rpt
