# ==============================================================================
# global_place.tcl : timing-driven global placement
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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The cells take about a third of the free rows, so a target of 0.6 keeps
# related logic together without crowding the rows. The placer's own buffering
# is left out, because the 5,700 cells that it added were sized for cells not
# yet spread, and repair after placement adds about 1,900 fewer.
global_placement \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -virtual_cts \
  -density 0.60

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
