# ==============================================================================
# eco1_fill.tcl : fill, supply connections and the ECO's final state
# ==============================================================================

source flow/eco1_common.tcl

# Fill went in ahead of each detailed route, so this finds the block full
set fill_before 0
foreach inst [$block getInsts] {
  incr fill_before [is_fill $inst]
}
filler_placement $fill_cells
set fill_after 0
foreach inst [$block getInsts] {
  incr fill_after [is_fill $inst]
}
puts "Fill cells placed here: [expr {$fill_after - $fill_before}]"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Every instance pin of a cell has a supply
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}
if {[llength $unpowered]} {
  error "[llength $unpowered] cells have an open supply pin, such as [lrange $unpowered 0 4]"
}

check_start_cells "fill"
write_outputs
write_logic_netlist [file rootname $::env(OUT_DB)].v

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

load_libraries
extract ${report}.spef
load_constraints
read_spef ${report}.spef
report_state "final, extracted"
report_new_paths ${report}_new_paths.rpt
