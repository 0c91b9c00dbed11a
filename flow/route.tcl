# ==============================================================================
# route.tcl : global route, repair, detailed route and fill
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

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

source $rc_script
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree is built, so the port budgets are read once, against the mean
# register arrival of these parasitics.
set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 keeps a quarter of its tracks for pin access, and the upper layers a
# twentieth. Larger reserves, such as 0.5 on M2 and 0.3 on M3, left a few
# hundred gcell edges over their reduced capacity at the SRAM channel mouths.
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M7 0.05

# Overflow stops the run here.
global_route \
  -congestion_iterations  100 \
  -congestion_report_file ${report}_congestion.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold  -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach scene {slow fast typ shift_slow shift_fast} {
  report_checks -path_delay min_max -scenes $scene -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit has no diode cell, so nets are mended by layer jumpers.
repair_antennas -jumper_only
check_antennas -report_file ${report}_antenna_global.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in before the detailed route, so that decap cells are routed
# around and no wire is drawn over them.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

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

set antennas [check_antennas -report_file ${report}_antenna.rpt]
puts "Antenna violations: $antennas"

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
