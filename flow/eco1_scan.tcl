# ==============================================================================
# eco1_scan.tcl : restored registers stitched into chains of their own clock
# ==============================================================================

source flow/eco1_common.tcl

# ------------------------------------------------------------------------------
# Release 1.1's chains
# ------------------------------------------------------------------------------

set chains {}
set stream [open $::env(ECO_START_CHAINS)]
gets $stream header
if {$header ne "chain\tposition\tinstance"} {
  error "$::env(ECO_START_CHAINS) has no chain header"
}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position name
  set length [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$length != $position} {
    error "$::env(ECO_START_CHAINS): chain $chain is out of order at $name"
  }
  dict lappend chains $chain $name
}
close $stream

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no output net"
  }
  return $net
}

# The flop behind a scan input, through the buffers of its link and any
# inverter pair that repair made of it
proc link_source {net} {
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {$inverted ? "" : $inst}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Each link must stand in the database as the chain file gives it
proc check_links {chains} {
  dict for {chain names} $chains {
    set previous ""
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $chain: no flop $name"
      }
      set scan_input [[$inst findITerm SI] getNet]
      if {$previous ne "" && ($scan_input eq "NULL" || [link_source $scan_input] ne $previous)} {
        error "chain $chain: $name does not follow [$previous getName]"
      }
      set previous $inst
    }
  }
}
check_links $chains

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The input port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
}

proc clock_of {inst} {
  return [port_behind [[$inst findITerm CLK] getNet]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# A restored register goes between the two neighbouring links of a chain of
# its own clock whose detour through it is shortest
set dbu [$block getDbUnitsPerMicron]
foreach name $new_registers {
  set flop [$block findInst $name]
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    error "$name is stitched already"
  }
  set clock [clock_of $flop]
  if {$clock eq ""} {
    error "$name has no clock port"
  }
  set best {}
  dict for {chain names} $chains {
    if {[clock_of [$block findInst [lindex $names 0]]] ne $clock} {
      continue
    }
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set before [$block findInst [lindex $names $position]]
      set after  [$block findInst [lindex $names $position+1]]
      if {[clock_of $before] ne $clock || [clock_of $after] ne $clock} {
        continue
      }
      set detour [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      if {![llength $best] || $detour < [lindex $best 0]} {
        set best [list $detour $chain $position]
      }
    }
  }
  if {![llength $best]} {
    error "no chain of clock $clock for $name"
  }
  lassign $best detour chain position
  set names  [dict get $chains $chain]
  set before [$block findInst [lindex $names $position]]
  set after  [$block findInst [lindex $names $position+1]]

  # The link's hold buffers, if any, stay in front of the restored register
  set scan_input [$after findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $link
  $scan_input connect [output_net $flop]

  dict set chains $chain [linsert $names $position+1 $name]
  puts [format "Stitched %s (%s) into chain %d between %s and %s, %.1f um of detour" \
    $name $clock $chain [$before getName] [$after getName] [expr {$detour / double($dbu)}]]
}
check_links $chains

# The restored registers took their siblings' scan enable
foreach name $new_registers {
  set enable [[[$block findInst $name] findITerm SE] getNet]
  if {$enable eq "NULL" || [port_behind $enable] ne "scan_en"} {
    error "$name has no scan enable from scan_en"
  }
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

set stream [open $::env(ECO_CHAINS) w]
puts $stream "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $stream "$chain\t$position\t$name"
    incr position
  }
}
close $stream

check_start_cells "scan stitch"
write_outputs

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

load_libraries
estimate_parasitics -placement
load_constraints
estimate_parasitics -placement
report_state "after the scan stitch, placement parasitics"
