# ==============================================================================
# trial_top.tcl : the block's abstract placed in a trial top
# ==============================================================================

# Run by the layout tool from the project root, with TRIAL_LEF (the abstract),
# TRIAL_DIR (work folder), TRIAL_REPORT (report to write) and optionally
# TRIAL_STRIPE_SHIFT (um added to the chip stripes' offset) in the environment.

source flow/settings.tcl

set abstract_lef $::env(TRIAL_LEF)
set trial_dir    [file normalize $::env(TRIAL_DIR)]
set stripe_shift [expr {[info exists ::env(TRIAL_STRIPE_SHIFT)] ? $::env(TRIAL_STRIPE_SHIFT) : 0}]
file mkdir $trial_dir

set report   [open $::env(TRIAL_REPORT) w]
set failures 0

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc result {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  note [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc touch {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc bloat {rect amount} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

note "trial top of [file tail $abstract_lef], stripe shift $stripe_shift um"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs [list $abstract_lef]] {
  read_lef $lef
}
set db     [ord::get_db]
set tech   [$db getTech]
set units  [$tech getDbUnitsPerMicron]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  error "$abstract_lef has no macro $design_top"
}
set block_width  [$master getWidth]
set block_height [$master getHeight]

# ------------------------------------------------------------------------------
# Edge pins of the abstract
# ------------------------------------------------------------------------------

# One scalar signal pin of each edge and layer, the one nearest the middle of
# its edge, is taken out to a port of the top.
proc pin_edge {rect width height} {
  lassign $rect x0 y0 x1 y1
  if {$x0 == 0}       { return west }
  if {$x1 == $width}  { return east }
  if {$y0 == 0}       { return south }
  if {$y1 == $height} { return north }
  return inside
}

array set chosen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || [string match {*\[*} $name]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect  [box_list $box]
      set layer [[$box getTechLayer] getName]
      set edge  [pin_edge $rect $block_width $block_height]
      if {$edge eq "inside"} {
        continue
      }
      if {$edge in {west east}} {
        set distance [expr {abs(([lindex $rect 1] + [lindex $rect 3]) / 2 - $block_height / 2)}]
      } else {
        set distance [expr {abs(([lindex $rect 0] + [lindex $rect 2]) / 2 - $block_width / 2)}]
      }
      set key $edge,$layer
      if {![info exists chosen($key)] || $distance < [lindex $chosen($key) 0]} {
        set chosen($key) [list $distance $name [string tolower [$mterm getIoType]] $rect]
      }
    }
  }
}

foreach edge {north south east west} {
  if {[array names chosen $edge,*] eq ""} {
    result "pin on $edge edge" 0 "no scalar signal pin"
  }
}

# ------------------------------------------------------------------------------
# Netlist of the top
# ------------------------------------------------------------------------------

set module  ${design_top}_trial
set netlist [file join $trial_dir $module.v]
set ports       {}
set declarations {}
set connections {}
foreach key [lsort [array names chosen]] {
  lassign $chosen($key) distance pin direction rect
  set port [string map {, _} [string tolower $key]]
  lappend ports $port
  lappend declarations "  $direction $port;"
  lappend connections "    .$pin\($port\)"
}
set stream [open $netlist w]
puts $stream "module $module ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design_top block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream

read_verilog $netlist
link_design $module

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The block sits at a multiple of every track pitch and of the row height, so
# that its pins stay on the top's tracks.
set margin     8.64
set die_width  [expr {$block_width / double($units) + 2 * $margin}]
set die_height [expr {$block_height / double($units) + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $tracks_setup

set top_block [ord::get_db_block]
set inst      [$top_block findInst block]
set origin    [expr {round($margin * $units)}]
$inst setOrient R0
$inst setLocation $origin $origin
$inst setPlacementStatus FIRM
set transform [$inst getTransform]

proc placed {rect} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 + $::origin}] [expr {$y0 + $::origin}] [expr {$x1 + $::origin}] [expr {$y1 + $::origin}]
}
set footprint [placed [list 0 0 $block_width $block_height]]

# ------------------------------------------------------------------------------
# Chip grid on the M7 supply pins
# ------------------------------------------------------------------------------

set supply_layer [$tech findLayer M7]
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $supply_layer} {
        lappend supply_pins [list [$mterm getName] [placed [box_list $box]]]
      }
    }
  }
}
set supply_pins [lsort -integer -index {1 0} $supply_pins]
if {[llength $supply_pins] < 4} {
  error "abstract has [llength $supply_pins] supply pins on M7"
}

# The chip's stripes are drawn over the pins, at their x and width, from the
# top's south edge to the pins' north ends. The grid generator cuts same-layer
# stripes at the block's outline, so it cannot land them on M7 pins.
set shift [expr {round($stripe_shift * $units)}]
lassign [lindex $supply_pins 0] first_net first_rect
set stripe_width [expr {[lindex $first_rect 2] - [lindex $first_rect 0]}]
note [format "chip stripes: %d, width %.3f um, first (%s) at x = %.3f um" [llength $supply_pins] \
  [expr {$stripe_width / double($units)}] $first_net [expr {([lindex $first_rect 0] + $shift) / double($units)}]]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

foreach net_name {VDD VSS} {
  set net [$top_block findNet $net_name]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach pin $supply_pins {
    lassign $pin pin_net rect
    if {$pin_net ne $net_name} {
      continue
    }
    set x0 [expr {[lindex $rect 0] + $shift}]
    set x1 [expr {[lindex $rect 2] + $shift}]
    odb::dbSBox_create $swire $supply_layer $x0 0 $x1 [lindex $rect 3] STRIPE
    odb::dbBox_create $bpin $supply_layer $x0 0 $x1 $stripe_width
  }
}

# Chip stripes by net
array set stripes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$top_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $supply_layer} {
        lappend stripes($net_name) [box_list $box]
      }
    }
  }
}

# A pin has landed when a stripe of its net covers its width, overlaps it by
# at least that width and comes in from outside the block.
array set landed {VDD 0 VSS 0}
array set total  {VDD 0 VSS 0}
set shorts 0
foreach pin $supply_pins {
  lassign $pin net_name rect
  incr total($net_name)
  foreach stripe $stripes($net_name) {
    if {[lindex $stripe 0] <= [lindex $rect 0] && [lindex $stripe 2] >= [lindex $rect 2] &&
        [lindex $stripe 1] < [lindex $footprint 1] &&
        min([lindex $stripe 3], [lindex $rect 3]) - [lindex $rect 1] >= $stripe_width} {
      incr landed($net_name)
      break
    }
  }
  foreach other {VDD VSS} {
    if {$other eq $net_name} {
      continue
    }
    foreach stripe $stripes($other) {
      if {[overlap $stripe $rect]} {
        incr shorts
      }
    }
  }
}
foreach net_name {VDD VSS} {
  result "$net_name stripes on pins" [expr {$total($net_name) > 0 && $landed($net_name) == $total($net_name)}] \
    "$landed($net_name) of $total($net_name) M7 pins landed"
}
result "supply shorts on pins" [expr {$shorts == 0}] "$shorts stripes on a pin of the other net"

# Stripes must keep the layer's spacing for their width from the block's M7
# obstructions, which the router does not check between two fixed shapes.
set obstruction_spacing [$supply_layer getSpacing $stripe_width]
set obstruction_hits 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $supply_layer} {
    continue
  }
  set obstruction [placed [box_list $box]]
  foreach net_name {VDD VSS} {
    foreach stripe $stripes($net_name) {
      if {[overlap [bloat $stripe $obstruction_spacing] $obstruction]} {
        incr obstruction_hits
      }
    }
  }
}
result "stripes clear of M7 OBS" [expr {$obstruction_hits == 0}] \
  "$obstruction_hits stripe and obstruction pairs closer than [expr {$obstruction_spacing / double($units)}] um"

# The grid analysis must find every supply pin of the block on the grid
foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  result "check_power_grid $net_name" $ok [expr {$ok ? "grid and block connected" : $message}]
}

# ------------------------------------------------------------------------------
# Ports and routing
# ------------------------------------------------------------------------------

# Each port faces its block pin across the margin, on the pin's layer.
foreach key [lsort [array names chosen]] {
  lassign $chosen($key) distance pin direction rect
  lassign [placed $rect] x0 y0 x1 y1
  set port  [string map {, _} [string tolower $key]]
  set layer [lindex [split $key ,] 1]
  set depth 0.1
  switch [lindex [split $key ,] 0] {
    west  { set location [list 0 [expr {($y0 + $y1) / 2.0 / $units}]] }
    east  { set location [list $die_width [expr {($y0 + $y1) / 2.0 / $units}]] }
    south { set location [list [expr {($x0 + $x1) / 2.0 / $units}] 0] }
    north { set location [list [expr {($x0 + $x1) / 2.0 / $units}] $die_height] }
  }
  set thickness [expr {min($x1 - $x0, $y1 - $y0) / double($units)}]
  place_pin -pin_name $port -layer $layer -location $location \
    -pin_size [list $thickness $thickness] -force_to_die_boundary
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose
detailed_route -output_drc [file join $trial_dir drc.rpt] -verbose 1

set violations 0
if {[file exists [file join $trial_dir drc.rpt]]} {
  set stream [open [file join $trial_dir drc.rpt]]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
} else {
  set violations -1
}
result "router DRC" [expr {$violations == 0}] "$violations violations"

# ------------------------------------------------------------------------------
# Connectivity of each routed net
# ------------------------------------------------------------------------------

# Every wire and via shape of the net, the port's pin and the block pin must
# form one piece. Shapes are joined where they touch on the same layer.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lassign [$shape getViaXY] x y
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lassign [box_list $box] x0 y0 x1 y1
          lappend shapes [list [$layer getName] [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]]
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [box_list $shape]]
    }
  }
  return $shapes
}

proc find_root {parent index} {
  upvar $parent up
  while {$up($index) != $index} {
    set index $up($index)
  }
  return $index
}

set connected 0
set nets      0
foreach key [lsort [array names chosen]] {
  lassign $chosen($key) distance pin direction rect
  set port  [string map {, _} [string tolower $key]]
  set layer [lindex [split $key ,] 1]
  set net   [$top_block findNet $port]
  incr nets

  set shapes [net_shapes $net]
  set port_shapes {}
  foreach bpin [[$top_block findBTerm $port] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_shapes [list [[$box getTechLayer] getName] [box_list $box]]
    }
  }
  set pin_shapes [list [list $layer [placed $rect]]]
  set all [concat $port_shapes $pin_shapes $shapes]

  array unset up
  for {set index 0} {$index < [llength $all]} {incr index} {
    set up($index) $index
  }
  for {set i 0} {$i < [llength $all]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
      lassign [lindex $all $i] layer_i rect_i
      lassign [lindex $all $j] layer_j rect_j
      if {$layer_i eq $layer_j && [touch $rect_i $rect_j]} {
        set up([find_root up $i]) [find_root up $j]
      }
    }
  }
  set roots {}
  for {set index 0} {$index < [llength $all]} {incr index} {
    lappend roots [find_root up $index]
  }
  set pieces [llength [lsort -unique $roots]]
  set ok [expr {[llength $shapes] > 0 && [llength $port_shapes] > 0 && $pieces == 1}]
  if {$ok} {
    incr connected
  }
  result "net $port" $ok "to $pin on $layer: [llength $shapes] shapes, $pieces piece(s)"
}
result "routed nets" [expr {$nets > 0 && $connected == $nets}] "$connected of $nets connected"

write_def [file join $trial_dir $module.def]
note "check_abstract: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
close $report
exit [expr {$failures ? 1 : 0}]
