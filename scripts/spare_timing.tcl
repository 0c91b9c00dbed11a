# ==============================================================================
# spare_timing.tcl : worst paths and spare scan-link hold
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
source $rc_script

set report [open $::env(TIMING_REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# ------------------------------------------------------------------------------
# Modes and parasitics
# ------------------------------------------------------------------------------

# SPARE_SDC_DIR holds the clock's func.sdc and shift.sdc. The scan enable is
# held by case analysis, as sign-off holds it.
set sdc_dir [file normalize $::env(SPARE_SDC_DIR)]
set ::scan_en_free    0
set ::clock_tree_built 1
read_sdc -mode func  [file join $sdc_dir func.sdc]
read_sdc -mode shift [file join $sdc_dir shift.sdc]
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
foreach scene {slow fast shift_slow shift_fast} {
  set file $::env(SPEF_PREFIX)_[regsub {^shift_} $scene {}].spef
  if {![file exists $file]} {
    error "no parasitics for scene $scene: $file"
  }
  read_spef -corner $scene $file
}
read_sdc -mode func  [file join $sdc_dir func.sdc]
read_sdc -mode shift [file join $sdc_dir shift.sdc]

proc path_row {path} {
  return [format "%-9s %8.1f  %-60s %s" [get_full_name [get_property $path endpoint_clock]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------------------
# Worst setup paths at SS
# ------------------------------------------------------------------------------

say "Constraints $sdc_dir, parasitics $::env(SPEF_PREFIX)_*.spef"
say ""
say "Worst setup paths at SS, func mode, three a clock (slack in ps):"
say ""
say [format "%-9s %8s  %-60s %s" Clock Slack Start End]
foreach clock {clk ring_clk} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -path_group $clock -sort_by_slack]
  if {![llength $paths]} {
    error "no timed setup path of $clock"
  }
  foreach path $paths {
    say [path_row $path]
  }
}

# ------------------------------------------------------------------------------
# Scan links through spare flops
# ------------------------------------------------------------------------------

# Each spare flop's link into its scan input and out of its output, held at
# FF in shift mode, where the chains are timed
say ""
say "Hold at FF, shift mode, on the scan links into and out of each spare flop (slack in ps):"
say ""
say [format "%-24s %9s %9s  %-s" Flop "Into SI" "From QN" "Next scan input"]
set worst 1e9
set flops [get_cells -quiet spare_*flop_*]
if {![llength $flops]} {
  error "no spare flop in the design"
}
foreach flop [lsort -dictionary [lmap cell $flops {get_full_name $cell}]] {
  set into [find_timing_paths -path_delay min -scenes shift_fast -to [get_pins $flop/SI]]
  set from [find_timing_paths -path_delay min -scenes shift_fast -from [get_pins $flop/CLK]]
  if {![llength $into] || ![llength $from]} {
    error "$flop: a scan link is not timed"
  }
  set into_slack [get_property [lindex $into 0] slack]
  set from_slack [get_property [lindex $from 0] slack]
  set worst [expr {min($worst, $into_slack, $from_slack)}]
  say [format "%-24s %9.1f %9.1f  %s" $flop $into_slack $from_slack \
    [get_full_name [get_property [lindex $from 0] endpoint]]]
}
say ""
say [format "Spare flops: %d, worst scan-link hold slack at FF %.1f ps" [llength $flops] $worst]
close $report
