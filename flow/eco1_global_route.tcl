# ==============================================================================
# eco1_global_route.tcl : incremental global route of the changed nets
# ==============================================================================

source flow/eco1_common.tcl
load_libraries

# The release flow's reserves, so that the new routes see the same capacity
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M7 0.05

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# The edits were made in earlier sessions, which the router did not watch.
# Each changed net is therefore taken off one pin and put back on it inside
# the incremental session, which marks it for routing, and its wires go.
global_route -start_incremental

set changed [changed_nets [read_start_nets]]
set rewired 0
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    error "changed net [$net getName] has no instance pin"
  }
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "Nets changed since release 1.1: [llength $changed], $rewired of them with wires taken up"

global_route -end_incremental -congestion_report_file ${report}_congestion.rpt

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------

# Every pin of a changed net must lie under one of its new guides
proc covered {box guides} {
  foreach guide $guides {
    set area [$guide getBox]
    if {[$box xMin] <= [$area xMax] && [$box xMax] >= [$area xMin] &&
        [$box yMin] <= [$area yMax] && [$box yMax] >= [$area yMin]} {
      return 1
    }
  }
  return 0
}

set uncovered {}
foreach net $changed {
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    if {![covered [$iterm getBBox] $guides]} {
      lappend uncovered "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {![covered [$bterm getBBox] $guides]} {
      lappend uncovered "[$net getName] at port [$bterm getName]"
    }
  }
}
if {[llength $uncovered]} {
  error "[llength $uncovered] pins of changed nets have no guide, such as [lrange $uncovered 0 4]"
}
puts "Pins of changed nets under their guides: all"

check_start_cells "global route"
write_outputs

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
load_constraints
estimate_parasitics -global_routing
report_state "after global route, global route parasitics"
report_new_paths ${report}_new_paths.rpt
