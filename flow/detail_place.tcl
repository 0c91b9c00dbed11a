# ==============================================================================
# detail_place.tcl : repair at placement and legal placement
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_routing_layer-$max_routing_layer

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The partial blockages in the SRAM channels only cap the global placer's
# density. The legalizer treats every placement blockage as closed and would
# empty the channels, so they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer_cell

# Timing repair may otherwise move loads from a port buffer onto the port
# itself, which leaves a port that meets logic with no buffer. The nets
# between the ports and their buffers are fixed from here on.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk ring_clk}} {
    continue
  }
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

repair_design

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added since the grid was built need their supply pins joined
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
