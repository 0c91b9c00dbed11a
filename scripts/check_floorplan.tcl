# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl, from the project's root,
# with START_DEF (the design that global placement starts from) and PLACED_DEF.

source flow/settings.tcl

set failures 0
set check_script [file normalize [info script]]

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# A check that stops with an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set top_layer 7

check "routing layers" {
  set wrong {}
  foreach name {max_routing_layer min_routing_layer min_clock_routing_layer} {
    if {![regexp {^M(\d+)$} [set $name] -> number] || $number > $top_layer} {
      lappend wrong "settings: $name [set $name]"
    }
  }
  foreach script [glob flow/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {- layers} [regexp -all -inline -- {-(?:signal|clock)\s+M\d+-(M\d+)} $text] {
      if {[regexp {M(\d+)$} $layers -> high] && $high > $top_layer} {
        lappend wrong "$script routes up to $layers"
      }
    }
    foreach word [regexp -all -inline {\m(?:M8|M9|V7|V8|Pad)\M} $text] {
      lappend wrong "$script names $word"
    }
  }
  result "routing layers" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lsort -unique $wrong] "; "] : "settings and flow scripts stay at or below M$top_layer"}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

check "technology stack" {
  set above {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top_layer} {
      lappend above [$layer getName]
    }
  }
  result "technology stack" [expr {[llength $above] == 0}] \
    [expr {[llength $above] ? "routing layers above M$top_layer: $above" : "top routing layer M$top_layer"}]
}

# ------------------------------------------------------------------------------
# Utilization at the start of placement
# ------------------------------------------------------------------------------

# The start is read in a second session, since one session holds one design
set target_utilization 48.0
set utilization_margin 1.5

proc find_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      lappend srams [list $bank $inst]
    }
  }
  return [lsort -integer -index 0 $srams]
}

# Partial blockages that lie in the channel of each SRAM pair
proc channel_blockages {srams} {
  set found 0
  foreach {west east} $srams {
    if {$east eq ""} {
      break
    }
    set left  [[[lindex $west 1] getBBox] xMax]
    set right [[[lindex $east 1] getBBox] xMin]
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      set density [$blockage getMaxDensity]
      if {[$box xMin] >= $left && [$box xMax] <= $right && $density > 0 && $density <= 60} {
        incr found
        break
      }
    }
  }
  return $found
}

if {[info exists ::env(FLOORPLAN_CHECK_START)]} {
  read_def $::env(START_DEF)
  set cells  0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getName] ne $tap_cell} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  puts [format "start area %.3f %.3f %.3f" $cells $macros [expr {[um [$core dx]] * [um [$core dy]]}]]
  puts "start blockages [channel_blockages [find_srams]]"
  exit 0
}

# The channel blockages steer only the global placer and are gone after it
check "start utilization" {
  if {![info exists ::env(START_DEF)]} {
    error "START_DEF is not set"
  }
  set ::env(FLOORPLAN_CHECK_START) 1
  set output [exec -ignorestderr openroad -no_init -exit $::check_script]
  unset ::env(FLOORPLAN_CHECK_START)
  if {![regexp {start area ([\d.]+) ([\d.]+) ([\d.]+)} $output -> cells macros core_area] ||
      ![regexp {start blockages (\d+)} $output -> start_blockages]} {
    error "no figures from $::env(START_DEF)"
  }
  set utilization [expr {100 * ($cells + $macros) / $core_area}]
  result "start utilization" [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.1f %% of the core (cells %.0f um2, macros %.0f um2, target %.0f +- %.1f)" \
      $utilization $cells $macros $target_utilization $utilization_margin]
  result "channel blockages" [expr {$start_blockages == 4}] \
    "$start_blockages of 4 channels have a partial placement blockage at the start"
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

if {![info exists ::env(PLACED_DEF)]} {
  result "placed design" 0 "PLACED_DEF is not set"
  puts "floorplan check: $failures failed"
  exit 1
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

check "outline" {
  set die_ratio  [expr {double([$die dx]) / [$die dy]}]
  set core_ratio [expr {double([$core dx]) / [$core dy]}]
  result "outline" [expr {abs($die_ratio - 1.5) < 0.005 && abs($core_ratio - 1.5) < 0.005}] \
    [format "die %.2f x %.2f um (%.3f), core %.2f x %.2f um (%.3f), 3:2 wide east-west" \
      [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]
}

# ------------------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------------------

set srams [find_srams]

set channel_width 19.0
set halo          2.0
set min_row_width 14.0

check "macro row" {
  set faults {}
  if {[llength $srams] != 8} {
    lappend faults "[llength $srams] SRAMs under g_bank\[b\], not 8"
  }
  set previous ""
  foreach entry $srams {
    lassign $entry bank inst
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
      lappend faults "bank $bank is not against the north edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "bank $bank is [$inst getPlacementStatus]"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      set wanted [expr {$bank % 2 ? $channel_width : 0.0}]
      if {abs($gap - $wanted) > 0.01} {
        lappend faults [format "gap west of bank %d is %.3f um, not %.1f" $bank $gap $wanted]
      }
    }
    set previous $box
  }
  result "macro row" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "8 banks west to east in bank order, 19 um channels, pairs abutted"}]
}

check "macro orientation" {
  set faults {}
  foreach entry $srams {
    lassign $entry bank inst
    set wanted [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "bank $bank is [$inst getOrient], not $wanted"
    }
  }
  result "macro orientation" [expr {[llength $faults] == 0 && [llength $srams] == 8}] \
    [expr {[llength $faults] ? [join $faults "; "] : "even banks MY (pins east), odd banks R0 (pins west)"}]
}

# ------------------------------------------------------------------------------
# Keep-outs and channel rows
# ------------------------------------------------------------------------------

# The tap rule is judged by sign-off, from the placed layout onwards

check "halos" {
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set faults {}
  foreach entry $srams {
    lassign $entry bank inst
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] + $halo_dbu && [$rbox xMax] > [$box xMin] - $halo_dbu &&
          [$rbox yMin] < [$box yMax] + $halo_dbu && [$rbox yMax] > [$box yMin] - $halo_dbu} {
        lappend faults "row [$row getName] within $halo um of bank $bank"
      }
    }
  }
  result "halos" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] rows, first: [lindex $faults 0]" : "no row within $halo um of an SRAM"}]
}

check "channel rows" {
  set faults {}
  set summary {}
  foreach {west east} $srams {
    if {$east eq ""} {
      break
    }
    set left  [[[lindex $west 1] getBBox] xMax]
    set right [[[lindex $east 1] getBBox] xMin]
    set rows 0
    set narrowest 1e9
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $left || [$rbox xMax] > $right} {
        continue
      }
      incr rows
      set narrowest [expr {min($narrowest, [um [$rbox dx]])}]
    }
    if {$rows == 0} {
      lappend faults "no rows between banks [lindex $west 0] and [lindex $east 0]"
    } elseif {$narrowest < $min_row_width} {
      lappend faults [format "rows of %.2f um between banks %d and %d" $narrowest [lindex $west 0] [lindex $east 0]]
    }
    lappend summary [format "%d-%d: %d rows of %.2f um" [lindex $west 0] [lindex $east 0] $rows $narrowest]
  }
  result "channel rows" [expr {[llength $faults] == 0 && [llength $summary] == 4}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[join $summary {, }]"}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

# A pin's centre lies within half a micron of its edge
proc pin_edge {x y} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set near  [expr {[$block getDbUnitsPerMicron] / 2}]
  if {$x <= [$die xMin] + $near} {
    return west
  }
  if {$x >= [$die xMax] - $near} {
    return east
  }
  if {$y <= [$die yMin] + $near} {
    return south
  }
  if {$y >= [$die yMax] - $near} {
    return north
  }
  return inside
}

check "pin sides" {
  set faults {}
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set place [pin_place $bterm]
    if {$place eq ""} {
      lappend faults "$name is not placed"
      continue
    }
    lassign $place x y layer
    set edge [pin_edge $x $y]
    if {[regexp {^notice\d_} $name]} {
      set wanted west
      set layers {M4 M6}
    } elseif {[string match xbar_in_* $name]} {
      set wanted south
      set layers {M5}
    } elseif {[string match xbar_out_* $name]} {
      set wanted north
      set layers {M5}
    } else {
      set wanted east
      set layers {M4 M6}
    }
    if {$edge ne $wanted || $layer ni $layers} {
      lappend faults "$name on $edge $layer, not $wanted [join $layers /]"
    } else {
      dict incr counts $edge
    }
  }
  result "pin sides" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] pins, first: [join [lrange $faults 0 2] {; }]" : "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south], north [dict get $counts north]"}]
}

check "notice order" {
  set lowest  {}
  set highest {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set ys {}
    foreach bterm [$block getBTerms] {
      if {[string match "notice${bank}_*" [$bterm getName]]} {
        set place [pin_place $bterm]
        if {$place ne ""} {
          lappend ys [lindex $place 1]
        }
      }
    }
    if {[llength $ys] == 0} {
      error "bank $bank has no placed notice pins"
    }
    lappend lowest  [tcl::mathfunc::min {*}$ys]
    lappend highest [tcl::mathfunc::max {*}$ys]
  }
  set faults {}
  for {set bank 1} {$bank < 8} {incr bank} {
    if {[lindex $highest $bank] >= [lindex $lowest [expr {$bank - 1}]]} {
      lappend faults "bank $bank reaches above bank [expr {$bank - 1}]"
    }
  }
  result "notice order" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "banks 0 to 7 from north to south, no overlap"}]
}

check "through-bus order" {
  set faults {}
  set pairs 0
  set previous -1
  set bits {valid}
  for {set i 0} {[$block findBTerm "xbar_in_data\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "data\[$i\]"
  }
  foreach bit $bits {
    set in  [$block findBTerm "xbar_in_$bit"]
    set out [$block findBTerm "xbar_out_$bit"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend faults "xbar_in_$bit or xbar_out_$bit is missing"
      continue
    }
    set x_in  [lindex [pin_place $in] 0]
    set x_out [lindex [pin_place $out] 0]
    if {$x_in eq "" || $x_out eq "" || $x_in != $x_out} {
      lappend faults "bit $bit: south x $x_in, north x $x_out"
      continue
    }
    if {$bit ne "valid" && $x_in <= $previous} {
      lappend faults "bit $bit is not east of the bit before"
    }
    set previous $x_in
    incr pairs
  }
  result "through-bus order" [expr {[llength $faults] == 0 && $pairs > 1}] \
    [expr {[llength $faults] ? "[llength $faults] bits, first: [join [lrange $faults 0 2] {; }]" : "$pairs bits, same x south and north, data in bit order"}]
}

# ------------------------------------------------------------------------------
# Layers in the layout
# ------------------------------------------------------------------------------

check "layout layers" {
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[regexp {^M(\d+)$} [[$box getTechLayer] getName] -> number] && $number > $top_layer} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top_layer} {
          lappend above "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  result "layout layers" [expr {[llength $above] == 0}] \
    [expr {[llength $above] ? "[llength $above] shapes above M$top_layer, first: [lindex $above 0]" : "no pin or supply shape above M$top_layer"}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc term_count {master direction} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

# Buffers and inverters that repair puts between a flop and the next one
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [term_count $master INPUT] == 1 && [term_count $master OUTPUT] == 1}]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan outputs behind a net, through repeaters
proc next_links {net} {
  set links {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend pending [driven_net $inst]
      }
    }
  }
  return $links
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set gate_clock [$driver findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  foreach step $path {
    set clock_roots($step) $root
  }
  return $root
}

set scan_chains      16
set chains_per_clock [dict create clk 15 ring_clk 1]

check "scan chains" {
  set flops {}
  set unscanned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
      incr unscanned
    } else {
      dict set flops $inst 0
    }
  }

  set faults {}
  set lengths {}
  set clocks {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_in\[$chain\] is missing or open"
      continue
    }
    set links [next_links [$port getNet]]
    set length 0
    set roots {}
    set ended 0
    while {1} {
      if {[llength $links] != 1} {
        set names [lmap link $links {expr {[lindex $link 0] eq "port" ? [lindex $link 1] : [[lindex $link 1] getName]}}]
        lappend faults "chain $chain [expr {[llength $links] ? "forks to [join $names {, }]" : "stops"}] after $length flops"
        break
      }
      lassign [lindex $links 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends at $target"
        }
        set ended 1
        break
      }
      if {![dict exists $flops $target] || [dict get $flops $target]} {
        lappend faults "chain $chain meets [$target getName] twice or off the list"
        break
      }
      dict set flops $target 1
      incr length
      dict set roots [clock_root [[$target findITerm CLK] getNet]] 1
      set links [next_links [[$target findITerm QN] getNet]]
    }
    lappend lengths $length
    if {$ended} {
      if {[dict size $roots] != 1} {
        lappend faults "chain $chain mixes clocks: [dict keys $roots]"
      }
      dict lappend clocks [lindex [dict keys $roots] 0] $chain
    }
  }
  set missed 0
  dict for {inst used} $flops {
    if {!$used} {
      incr missed
    }
  }
  if {$missed} {
    lappend faults "$missed scan flops on no chain"
  }
  if {$unscanned} {
    lappend faults "$unscanned flops without a scan input"
  }
  dict for {clock wanted} $chains_per_clock {
    set have [expr {[dict exists $clocks $clock] ? [llength [dict get $clocks $clock]] : 0}]
    if {$have != $wanted} {
      lappend faults "$have chains on $clock, not $wanted"
    }
  }
  set by_clock [join [lmap {clock list} $clocks {string cat "$clock: " [llength $list]}] ", "]
  result "scan chains" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "$scan_chains chains ($by_clock), [dict size $flops] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"}]
}

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------

# A build with spare cells (FLOW_SPARES) holds each island as one fixed block
# in its own region's rows, within 3 um of the grid point that the spare
# stage derives from the rows
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
  source [file join [file dirname [file dirname $check_script]] flow spare_grid.tcl]
  set spare_reach   33.0
  set island_offset 3.0
  set island_width  5.0
  set island_height 1.2

  check "spare islands" {
    set regions [spare_regions $block]
    set planned [spare_grid $block $regions $spare_reach]
    set members [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> island]} {
        dict lappend members $island $inst
      }
    }

    set faults {}
    set farthest 0.0
    set worst_offset 0.0
    set cells 0
    foreach entry $planned {
      lassign $entry name region cx cy reach
      set farthest [expr {max($farthest, $reach)}]
      if {![dict exists $members $name]} {
        lappend faults "island $name is missing"
        continue
      }
      set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
      foreach inst [dict get $members $name] {
        incr cells
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {![$inst isFixed]} {
          lappend faults "[$inst getName] is not fixed"
        }
        set inside 0
        foreach row [dict get $regions $region] {
          set row_box [$row getBBox]
          if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend faults "[$inst getName] is outside the rows of region $region"
        }
      }
      set offset [expr {[um [expr {abs(($x0 + $x1) / 2 - $cx) + abs(($y0 + $y1) / 2 - $cy)}]]}]
      set worst_offset [expr {max($worst_offset, $offset)}]
      if {$offset > $island_offset} {
        lappend faults [format "island %s stands %.1f um from its grid point" $name $offset]
      }
      if {[um [expr {$x1 - $x0}]] > $island_width || [um [expr {$y1 - $y0}]] > $island_height} {
        lappend faults [format "island %s spans %.2f x %.2f um" $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
      }
      dict unset members $name
    }
    foreach name [dict keys $members] {
      lappend faults "island $name is not on the grid"
    }
    if {$farthest > $spare_reach} {
      lappend faults [format "a point of a region lies %.1f um from every grid point" $farthest]
    }
    result "spare islands" [expr {[llength $faults] == 0}] \
      [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : [format \
        "%d islands, %d cells, each within %.1f um of its grid point, no point of a region over %.1f um from one" \
        [llength $planned] $cells $worst_offset $farthest]}]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
