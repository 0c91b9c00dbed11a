# ==============================================================================
# eco1_detail_route.tcl : detailed route of the nets without wires
# ==============================================================================

source flow/eco1_common.tcl

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Wired nets keep their wires unless a violation makes the router redo them
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -output_drc           ${report}_drc.rpt \
  -verbose              1

proc router_violations {file} {
  set count 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}
puts "Router violations: [router_violations ${report}_drc.rpt]"

set antennas [check_antennas -report_file ${report}_antenna.rpt]
puts "Antenna violations: $antennas"

# Nets with wires that differ from release 1.1's are counted by a later
# comparison of the DEFs; here only nets without any wire are looked for
set open_nets {}
foreach net [signal_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wires, such as [lrange $open_nets 0 4]"
}

check_start_cells "detailed route"
write_outputs

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

load_libraries
extract ${report}.spef
load_constraints
read_spef ${report}.spef
report_state "after detailed route, extracted"
report_new_paths ${report}_new_paths.rpt
