# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

set block  [ord::get_db_block]
set report [file join $report_dir [file rootname [file tail $::env(OUT_DB)]]]
file mkdir $report_dir

source $rc_script
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_routing_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

proc extract {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  read_spef $file
}

# The routed database goes out unchanged unless the ECO below runs. It is
# written ahead of extraction, which may drop the router's metal patches.
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}

extract ${report}_before.spef

set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

# A load set by the constraints is timed only once the parasitics are read again
read_spef ${report}_before.spef

set scenes {slow fast typ shift_slow shift_fast}

# Hold is repaired to a few picoseconds above zero, to cover the difference
# between this extraction and sign-off's own.
set setup_margin 0
set hold_margin  5

proc report_state {label} {
  puts "------ $label"
  foreach scene $::scenes {
    report_checks -path_delay min_max -scenes $scene -format end
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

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

report_state "before the ECO"
set before [violations]
puts "Endpoints under their margins and pins over their limits before the ECO: $before"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each signal net keeps a signature of its pins and their cells' masters and
# places, so that the nets whose pins moved or changed can be found after.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

if {$before > 0} {
  set old [net_signatures]

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold  -hold_margin $hold_margin -max_buffer_percent 40
  set_dont_use [get_lib_cells $hold_delay_cells]
  detailed_placement
  check_placement

  # Wires of touched nets are taken up, so that the router draws them anew
  set touched 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $old $name] || [dict get $old $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "Nets touched by the ECO: $touched"
  global_route -end_incremental

  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement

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

  write_db $::env(OUT_DB)
  if {[info exists ::env(OUT_DEF)]} {
    write_def $::env(OUT_DEF)
  }

  extract ${report}_after.spef
  report_state "after the ECO"
  puts "Endpoints under their margins and pins over their limits after the ECO: [violations]"
} else {
  puts "Nothing to repair: the routed database stands as it was written"
}
