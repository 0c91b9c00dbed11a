# ==============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

# The functional mode takes the three library corners as its scenes, and shift
# the slow and fast ones.
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_routing_layer-$max_routing_layer

# Clock wires are estimated on M5, where the trunks are routed. The platform's
# clock value of 51 ohm/um is above even M2's and over twice M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the registers that talk to them. Their clock pins are taken
# off before the tree is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $sram_clocks]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# One buffer family and threshold for the whole tree, so skew tracks across
# corners. The skew bound keeps the port registers on every edge near the
# mean arrival.
set_cts_config \
  -root_buf  BUFx16f_ASAP7_75t_R \
  -buf_list  {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

clock_tree_synthesis \
  -max_skew                     20 \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr                    none

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a copy of a register leaf buffer, fed from the same net, so it
# sits at the same depth as the registers. The leaf is the one whose feeding
# buffer stands nearest the SRAM's clock pin, and the copy is placed at the pin.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
        lappend leaves $net
      }
    }
  }
  return [lsort -unique $leaves]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set copies {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [input_net [$driver getInst]]
    set feeder [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
    lassign [[expr {$feeder eq "NULL" ? [$driver getInst] : [$feeder getInst]}] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set inst_name [[$iterm getInst] getName]
  if {$best eq ""} {
    # A gated or unbuffered clock: the pin goes back on its own net
    $iterm connect $root
    puts "  $inst_name/[[$iterm getMTerm] getName] back on [$root getName]"
    continue
  }

  set source [$best getInst]
  set master [$source getMaster]
  set index  [llength $copies]
  set copy   [odb::dbInst_create $block $master sram_clock_buf_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach term [$source getITerms] {
    set name [[$term getMTerm] getName]
    if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
      [$copy findITerm $name] connect [$term getNet]
    } elseif {[$term getIoType] eq "OUTPUT"} {
      [$copy findITerm $name] connect $net
    }
  }
  $iterm connect $net

  # Outside the macro halo, level with the pin
  set macro_box [[$iterm getInst] getBBox]
  set gap [expr {3 * $dbu}]
  if {$pin_x <= [$macro_box xMin]} {
    set x [expr {$pin_x - $gap - [$master getWidth]}]
  } else {
    set x [expr {$pin_x + $gap}]
  }
  set core [$block getCoreArea]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  puts [format "  %s/%s on %s, copy of %s" $inst_name [[$iterm getMTerm] getName] \
    [$copy getName] [$source getName]]
}
global_connect

# The copies are legalized before repair fills the pin channels with hold
# buffers, and then kept where they are.
detailed_placement
foreach copy $copies {
  $copy setPlacementStatus FIRM
  set_dont_touch [get_cells [$copy getName]]
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again once
# the tree has parasitics. A load set by them is timed only after the next
# estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold  -hold_margin 10 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement

estimate_parasitics -placement
foreach scene {slow fast typ shift_slow shift_fast} {
  report_checks -path_delay min_max -scenes $scene -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
