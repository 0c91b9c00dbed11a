# ==============================================================================
# eco1_cones.tcl : ECO 1 logic copied into the routed database
# ==============================================================================

source flow/eco1_common.tcl

write_start_state

# A plan target is an existing net, by name, or a new one
proc target_net {target} {
  if {[dict exists $target net]} {
    set net [find_net [dict get $target net]]
    if {$net eq "NULL"} {
      error "no net [dict get $target net] in the database"
    }
    return $net
  }
  set name [dict get $target new]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Restored registers
# ------------------------------------------------------------------------------

# Each takes the clock leaf and scan enable of a sibling of its own clock. It
# is placed by the next stage and stitched by the one after.
foreach register [dict get $plan registers] {
  set sibling [find_inst [dict get $register sibling]]
  if {$sibling eq "NULL"} {
    error "no sibling [dict get $register sibling] for [dict get $register name]"
  }
  set clock_net [[$sibling findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
    error "sibling [$sibling getName] has no clock net"
  }
  set master [$db findMaster [dict get $register master]]
  if {$master eq "NULL"} {
    error "no master [dict get $register master]"
  }
  set name [string map {[ \\[ ] \\]} [dict get $register name]]
  if {[$block findInst $name] ne "NULL"} {
    error "$name is in the database already"
  }
  set flop [odb::dbInst_create $block $master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
  [$flop findITerm D] connect [target_net [dict get $register D]]
  [$flop findITerm QN] connect [target_net [dict get $register QN]]
  puts "Restored $name ([$master getName]) on clock net [$clock_net getName] of [$sibling getName]"
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

set added 0
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin target} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [target_net $target]
  }
  incr added
}
puts "Cells added: $added gates, [llength [dict get $plan registers]] registers"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set moved_pins 0
foreach endpoint [dict get $plan endpoints] {
  if {[dict get $endpoint kind] eq "port"} {
    error "output port [dict get $endpoint pin] is an endpoint, which this stage does not reconnect"
  }
  set inst [find_inst [dict get $endpoint instance]]
  if {$inst eq "NULL"} {
    error "no endpoint instance [dict get $endpoint instance]"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || $old ne [find_net [dict get $endpoint old_net]]} {
    error "[$inst getName]/[dict get $endpoint pin] is not on [dict get $endpoint old_net] as planned"
  }
  $iterm disconnect
  $iterm connect [target_net [dict get $endpoint net]]
  incr moved_pins
}
puts "Endpoint pins reconnected: $moved_pins"

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Gates and buffers whose outputs reach nothing go, until none is left.
# Registers, clock gates, SRAMs, ties, taps, fill and the clock tree stay.
proc removable {inst} {
  if {[is_new $inst] || [regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP|fakeram|TIE)} [[$inst getMaster] getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr outputs
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set emptied {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![removable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend emptied [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set changed 1
  }
}
set dead_nets 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "Cells removed: [llength $removed], nets removed with them: $dead_nets"

set expected [lsort [lmap name [dict get $plan expected_removed] {string map {[ \\[ ] \\]} $name}]]
if {[lsort $removed] ne $expected} {
  error "removed cells differ from the plan's [llength $expected]"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every new net has one driver and a load, every new gate all its inputs
foreach name [dict get $plan new_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "new net $name was not made"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "new net $name has $drivers drivers and $loads loads"
  }
}
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ne "SI"} {
      error "[$inst getName]/$pin is not connected"
    }
  }
}
check_start_cells "the cone copy"

write_outputs
write_logic_netlist [file rootname $::env(OUT_DB)].v
