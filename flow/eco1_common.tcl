# ==============================================================================
# eco1_common.tcl : shared set-up and checks of the ECO 1 stages
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
set db     [ord::get_db]
set block  [ord::get_db_block]
set report [file join $report_dir [file rootname [file tail $::env(OUT_DB)]]]
file mkdir $report_dir

# The plan, as a dictionary written beside its JSON
set stream [open $::env(ECO_PLAN)]
set plan   [read $stream]
close $stream

# Release 1.1's cells and nets, as the cone stage found them
set start_cells_file [file join $build_dir eco_start_cells.txt]
set start_nets_file  [file join $build_dir eco_start_nets.txt]

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The database keeps brackets of instance names escaped, and of port nets not
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set new_registers {}
foreach register [dict get $plan registers] {
  lappend new_registers [string map {[ \\[ ] \\]} [dict get $register name]]
}

proc is_new {inst} {
  set name [$inst getName]
  return [expr {[string match eco1_* $name] || $name in $::new_registers}]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc write_start_state {} {
  set stream [open $::start_cells_file w]
  foreach inst [$::block getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $stream
  set stream [open $::start_nets_file w]
  foreach net [signal_nets] {
    puts $stream [list [$net getName] [net_signature $net]]
  }
  close $stream
}

proc read_start_cells {} {
  set cells {}
  set stream [open $::start_cells_file]
  while {[gets $stream line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $cells
}

proc read_start_nets {} {
  set nets {}
  set stream [open $::start_nets_file]
  while {[gets $stream line] >= 0} {
    dict set nets [lindex $line 0] [lindex $line 1]
  }
  close $stream
  return $nets
}

# Nets whose pins were connected, disconnected, moved or resized since the
# start, by their signatures
proc changed_nets {reference} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc current_signatures {} {
  set signatures {}
  foreach net [signal_nets] {
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

# No start cell may move or change its master, and logic goes only where the
# plan removes it. Fill may go and come back, also as another cell under the
# same name.
proc check_start_cells {label} {
  set start [read_start_cells]
  set moved {}
  set resized {}
  set gone_fill 0
  set gone_logic {}
  set kept_fill 0
  set replaced_fill 0
  dict for {name record} $start {
    lassign $record master x y orient status
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      if {[regexp {^(FILLER|DECAP)} $master]} {
        incr gone_fill
      } else {
        lappend gone_logic $name
      }
      continue
    }
    set same [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y] \
      && [$inst getOrient] eq $orient}]
    if {[is_fill $inst]} {
      if {$same} {
        incr kept_fill
      } else {
        incr replaced_fill
      }
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name ($master to [[$inst getMaster] getName])"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved "$name ($x $y $orient to [$inst getLocation] [$inst getOrient])"
    }
  }
  set expected [lsort [lmap name [dict get $::plan expected_removed] {string map {[ \\[ ] \\]} $name}]]
  set unexpected {}
  foreach name $gone_logic {
    if {$name ni $expected} {
      lappend unexpected $name
    }
  }
  set new_fill 0
  set new_logic 0
  foreach inst [$::block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      if {[is_fill $inst]} {
        incr new_fill
      } else {
        incr new_logic
      }
    }
  }
  puts "Start cells after $label: [llength $moved] moved, [llength $resized] resized,\
    [llength $gone_logic] logic cells removed ([llength $unexpected] outside the plan),\
    $gone_fill fill cells removed, $replaced_fill replaced under their names, $kept_fill kept"
  puts "Cells added after $label: $new_logic logic cells, $new_fill fill cells"
  if {[llength $moved] || [llength $resized] || [llength $unexpected]} {
    error "start cells changed: moved [lrange $moved 0 4], resized [lrange $resized 0 4],\
      removed outside the plan [lrange $unexpected 0 4]"
  }
}

# Every start cell is held in place through legalization and repair
proc lock_start_cells {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {![is_new $inst]} {
      dict set kept [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $kept
}

proc restore_start_cells {kept} {
  dict for {name status} $kept {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set scenes {slow fast typ shift_slow shift_fast}

proc load_libraries {} {
  define_corners slow fast typ
  foreach corner {slow fast typ} {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_wire_rc -clock -layer M5
  set_routing_layers \
    -signal $::min_routing_layer-$::max_routing_layer \
    -clock  $::min_clock_routing_layer-$::max_routing_layer
}

proc extract {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  read_spef $file
}

# Port budgets follow the clock arrivals, so the constraints are read once
# parasitics are in place
proc load_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func  $::sdc_func
  read_sdc -mode shift $::sdc_shift
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
}

proc worst_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

proc report_state {label} {
  puts "------ $label"
  puts [format "%-12s %10s %10s" scene setup hold]
  foreach scene $::scenes {
    puts [format "%-12s %10s %10s" $scene [worst_slack $scene max] [worst_slack $scene min]]
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The worst paths through the new cells, for reading when timing fails
proc report_new_paths {file} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[is_new $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set pins [concat {*}$pins]
  with_output_to_variable text {
    foreach scene $::scenes {
      report_checks -through $pins -path_delay min_max -scenes $scene -group_path_count 5 \
        -fields {slew cap fanout}
    }
  }
  set stream [open $file w]
  puts $stream $text
  close $stream
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Logic netlist for the functional check against the ECO synthesis
proc write_logic_netlist {file} {
  set physical {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

proc write_outputs {} {
  write_db $::env(OUT_DB)
  if {[info exists ::env(OUT_DEF)]} {
    write_def $::env(OUT_DEF)
  }
}
