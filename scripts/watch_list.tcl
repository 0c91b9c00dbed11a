# ==============================================================================
# watch_list.tcl : setup slack of the grade's watched paths
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $::env(WATCH_REPORT) w]
set failures 0

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Each row of WATCH_LIST names a path's start and end points and must find at
# least one timed path: a row that finds none fails, since a renamed register
# would otherwise drop out of the list unseen.
proc register_pins {pattern pin {leave_out ""}} {
  set cells [get_cells -quiet $pattern]
  if {$leave_out ne ""} {
    set cells [lmap cell $cells {expr {[string match $leave_out [get_full_name $cell]] ? [continue] : $cell}}]
  }
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin"]
}

# Rows of label, start points and end points
set handle [open $::env(WATCH_LIST)]
set watch [join [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*#}] \n]
close $handle
if {[llength $watch] % 3 || ![llength $watch]} {
  error "$::env(WATCH_LIST): rows of label, start points and end points expected"
}

puts $report [format "%-46s %10s  %s" "Path" "Slack (ps)" "Worst end point"]
foreach {label from to} $watch {
  set starts [eval $from]
  set ends   [eval $to]
  set path {}
  if {[llength $starts] && [llength $ends]} {
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
  }
  if {$path eq ""} {
    puts $report [format "%-46s %10s  %s" $label "none" "no timed path ([llength $starts] starts, [llength $ends] ends)"]
    incr failures
    continue
  }
  puts $report [format "%-46s %10.1f  %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------------------
# Worst path of each row in full
# ------------------------------------------------------------------------------

puts $report ""
foreach {label from to} $watch {
  set starts [eval $from]
  set ends   [eval $to]
  if {[llength $starts] && [llength $ends]} {
    puts $report "== $label"
    sta::redirect_string_begin
    report_checks -from $starts -to $ends -path_delay max -fields {fanout cap slew} -digits 1
    puts $report [sta::redirect_string_end]
  }
}
close $report

if {$failures} {
  puts "watch_list: $failures rows found no timed path"
  exit 1
}
puts "watch_list: every row timed"
