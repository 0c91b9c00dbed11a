# ==============================================================================
# check_clock.tcl : port-register skew, clock slew and utilization
# ==============================================================================

source flow/settings.tcl

set skew_limit 30.0

# A DEF is read over the LEF views, a database as it stands
if {[file extension $::env(IN_DB)] eq ".def"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(IN_DB)
} else {
  read_db $::env(IN_DB)
}
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
source $rc_script

set block  [ord::get_db_block]
set mode_scenes(func)  {slow fast typ}
set mode_scenes(shift) {shift_slow shift_fast shift_typ}
set scenes [concat $mode_scenes(func) $mode_scenes(shift)]

# Parasitics come from the final SPEF of each corner when SPEF_PREFIX is set,
# and are estimated from the placement otherwise.
proc load_parasitics {} {
  if {![info exists ::env(SPEF_PREFIX)]} {
    estimate_parasitics -placement
    return "estimated from the placement"
  }
  foreach scene $::scenes {
    set file $::env(SPEF_PREFIX)_[regsub {^shift_} $scene {}].spef
    if {![file exists $file]} {
      error "no parasitics for scene $scene: $file"
    }
    read_spef -corner $scene $file
  }
  return "read from $::env(SPEF_PREFIX)_*.spef"
}

# ------------------------------------------------------------------------------
# Modes, scenes and parasitics
# ------------------------------------------------------------------------------

# Sign-off holds the scan enable by case analysis in both modes. The
# constraints are read twice: port delays refer to the mean register arrival,
# which needs the tree and its parasitics in place.
set ::scan_en_free 0
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
foreach corner {slow fast typ} {
  define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
}
load_parasitics
set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
set source [load_parasitics]
puts "Parasitics $source"

# ------------------------------------------------------------------------------
# Clock-path slew limits
# ------------------------------------------------------------------------------

# The limits are taken from the constraints as the timer holds them.
proc clock_slew_limits {mode} {
  close [file tempfile file check_clock.sdc]
  write_sdc -mode $mode $file
  set limits {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![string match "set_max_transition*-clock_path*" $line]} {
      continue
    }
    if {![regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
      close $stream
      error "unparsed line in $file: $line"
    }
    foreach name $names {
      dict set limits $name $value
    }
  }
  close $stream
  file delete $file
  return $limits
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc macro_or_gate {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macro_masters} {
    return 1
  }
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

# Midway between the early and late arrival of the rising clock edge
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "unparsed arrival at [get_full_name $pin] in scene $scene: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc slew_at {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
  if {![regexp {\^ [0-9.\-]+:([0-9.\-]+) v [0-9.\-]+:([0-9.\-]+)} $text -> rise fall]} {
    error "unparsed slew at [get_full_name $pin] in scene $scene: $text"
  }
  return [expr {max($rise, $fall)}]
}

set failures 0
set all_pins [get_pins -of_objects [get_cells *]]
puts ""
puts [format "%-12s %-9s %9s %9s %9s %9s %8s %8s" scene clock registers port_regs insert_ps skew_ps slew_ps limit_ps]

foreach mode {func shift} {
  set_mode $mode
  set limits [clock_slew_limits $mode]

  # Registers that launch to an output or capture from an input
  set first [lindex $mode_scenes($mode) 0]
  set port_regs {}
  foreach end [find_timing_paths -from [all_inputs] -scenes $first -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_regs [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -scenes $first -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_regs [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
  }

  set tree_pins {}
  foreach pin $all_pins {
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }

  foreach scene $mode_scenes($mode) {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set arrivals {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![macro_or_gate $pin]} {
          dict set arrivals [get_full_name [get_cells -of_objects $pin]] [clock_arrival $pin $clock $scene]
        }
      }
      if {![dict size $arrivals]} {
        puts "FAIL $scene $name: no registers on the tree"
        incr failures
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
      set worst 0.0
      set count 0
      dict for {inst time} $arrivals {
        if {[dict exists $port_regs $inst]} {
          incr count
          set worst [expr {max($worst, abs($time - $mean))}]
        }
      }

      set slew 0.0
      set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
      foreach pin $tree_pins {
        if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
          continue
        }
        set value [slew_at $pin $scene]
        set slew [expr {max($slew, $value)}]
        if {$limit ne "" && $value > $limit} {
          puts [format "FAIL %s %s: slew %.1f ps at %s over %.1f" $scene $name $value [get_full_name $pin] $limit]
          incr failures
        }
      }

      puts [format "%-12s %-9s %9d %9d %9.1f %9.1f %8.1f %8s" $scene $name [dict size $arrivals] $count \
        $mean $worst $slew [expr {$limit eq "" ? "-" : $limit}]]
      if {$worst > $skew_limit} {
        puts [format "FAIL %s %s: a port register lies %.1f ps from the mean arrival (limit %.0f)" \
          $scene $name $worst $skew_limit]
        incr failures
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "\nUtilization %.1f %% of the core (cells, taps and macros)" [expr {100 * $area / $core_area}]]

if {$failures} {
  puts "check_clock: FAIL ($failures)"
  exit 1
}
puts "check_clock: PASS"
