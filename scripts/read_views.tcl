# ==============================================================================
# read_views.tcl : read-back of the block's hand-off views
# ==============================================================================

# Run by the layout tool from the project root, one case a session, with
# VIEW_CASE (abstract/CORNER, netlist/MODE/CORNER, def/netlist, def/layout or
# pg_netlist), VIEW_STEM (the views' path without _CORNER and extension),
# VIEW_REPORT (a file that the results are appended to), FUNC_SDC, SHIFT_SDC,
# DEF_VIEW and PG_NETLIST in the environment. The case def/netlist leaves the
# netlist's counts beside the report for def/layout, which runs after it.

source flow/settings.tcl

set view_case $::env(VIEW_CASE)
set stem      $::env(VIEW_STEM)
set report    [open $::env(VIEW_REPORT) a]
set failures  0

# Scan enable held by each mode's constraints
set scan_hold {func 0 shift 1}

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc result {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  note [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  note "read_views $::view_case: [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]"
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

# A check that stops with an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

# A view that can't be read ends the case
proc need {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not read: $message"
    finish
  }
}

set layout_cases {def/netlist def/layout pg_netlist}
set parts  [split $view_case /]
set kind   [lindex $parts 0]
set corner [lindex $parts end]
set mode   [expr {$kind eq "netlist" ? [lindex $parts 1] : ""}]
if {$view_case ni $layout_cases &&
    ($kind ni {abstract netlist} || $corner ni {slow fast typ} || ($kind eq "netlist" && ![dict exists $scan_hold $mode]))} {
  result "case" 0 "unknown case $view_case"
  finish
}

# ------------------------------------------------------------------------------
# DEF and netlists over the cell abstracts
# ------------------------------------------------------------------------------

# Fill, decap and tap cells are left out of the netlist without supplies
proc physical_only {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
}

proc supply {object} {
  expr {[$object getSigType] in {POWER GROUND}}
}

# Logic instances with their masters, signal pins and signal nets
proc connectivity {block} {
  set instances {}
  foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]]} {
      dict set instances [$inst getName] [[$inst getMaster] getName]
    }
  }
  set pins [llength [lmap bterm [$block getBTerms] {if {[supply $bterm]} continue; set bterm}]]
  set nets [llength [lmap net [$block getNets] {if {[supply $net]} continue; set net}]]
  list $instances $pins $nets
}

if {$view_case in $layout_cases} {
  set file [dict get [list def/netlist $stem.v def/layout $::env(DEF_VIEW) pg_netlist $::env(PG_NETLIST)] $view_case]
  set counts_file $::env(VIEW_REPORT).netlist
  need $view_case {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    if {$view_case eq "def/layout"} {
      read_def $file
    } else {
      read_verilog $file
      link_design $design_top
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $design_top} {
      error "[file tail $file] holds no $design_top"
    }
  }

  if {$view_case eq "def/netlist"} {
    lassign [connectivity $block] instances pins nets
    set stream [open $counts_file w]
    puts $stream [list $pins $nets $instances]
    close $stream
    result "netlist" [expr {[dict size $instances] > 0}] \
      "[file tail $file]: [dict size $instances] instances, $pins port bits, $nets nets"
    finish
  }

  if {$view_case eq "def/layout"} {
    need "netlist counts" {
      set stream [open $counts_file]
      lassign [read $stream] netlist_pins netlist_nets netlist_instances
      close $stream
    }
    lassign [connectivity $block] instances pins nets
    set others [expr {[llength [$block getInsts]] - [dict size $instances]}]
    result "instances" [expr {[dict size $instances] == [dict size $netlist_instances]}] \
      "[dict size $instances] in [file tail $file] besides $others fill, decap and tap cells, [dict size $netlist_instances] in the netlist"
    set differ 0
    dict for {name master} $netlist_instances {
      if {![dict exists $instances $name] || [dict get $instances $name] ne $master} {
        incr differ
      }
    }
    result "instance names" [expr {!$differ}] "$differ netlist instances absent from the DEF or of another master"
    result "pins" [expr {$pins == $netlist_pins}] "$pins signal pins in the DEF, $netlist_pins port bits in the netlist"
    result "nets" [expr {$nets == $netlist_nets}] "$nets signal nets in the DEF, $netlist_nets in the netlist"
    finish
  }

  # Every supply pin of every instance, the SRAMs and taps included
  set supply_nets {POWER VDD GROUND VSS}
  set ports [lmap name {VDD VSS} {expr {[$block findBTerm $name] eq "NULL" ? "no $name port" : "$name port"}}]
  result "supply ports" [expr {[lsearch -glob $ports no*] < 0}] [join $ports {, }]
  set pins     0
  set wrong    {}
  set unfed    {}
  set by_group {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set group [expr {$master eq $sram_master ? "SRAM" : [regexp {^TAPCELL} $master] ? "tap" : "other"}]
    set types {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      dict incr by_group $group
      dict set types $type 1
      set net [expr {[$iterm getNet] eq "NULL" ? "nothing" : [[$iterm getNet] getName]}]
      if {$net ne [dict get $supply_nets $type]} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $net"
      }
    }
    if {[dict size $types] < 2} {
      lappend unfed [$inst getName]
    }
  }
  set groups [lmap {group count} $by_group {string cat "$count on $group cells"}]
  result "supply pins" [expr {$pins && ![llength $wrong]}] \
    "[llength [$block getInsts]] instances, $pins supply pins ([join $groups {, }]), [llength $wrong] unconnected or on the wrong net[expr {[llength $wrong] ? ", first: [lindex $wrong 0]" : ""}]"
  result "power and ground" [expr {![llength $unfed]}] \
    "[llength $unfed] instances without both a power and a ground pin"
  finish
}

# ------------------------------------------------------------------------------
# Abstract and timing model
# ------------------------------------------------------------------------------

if {$kind eq "abstract"} {
  need "abstract" {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs [list $stem.lef]] {
      read_lef $lef
    }
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
      error "$stem.lef has no macro $design_top"
    }
  }

  # Supply pins
  set signals  {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals $name
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $max_routing_layer} {
          incr shapes
        }
      }
    }
    dict set supplies $name [list [$mterm getSigType] $shapes]
  }
  set found [lmap {name info} $supplies {string cat "$name [lindex $info 0] [lindex $info 1] shapes"}]
  set ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
  if {$ok} {
    lassign [dict get $supplies VDD] vdd_type vdd_shapes
    lassign [dict get $supplies VSS] vss_type vss_shapes
    set ok [expr {$vdd_type eq "POWER" && $vss_type eq "GROUND" && $vdd_shapes > 0 && $vss_shapes > 0}]
  }
  result "supply pins" $ok "on $max_routing_layer: [expr {[llength $found] ? [join $found {, }] : {none}}]"

  need "liberty/$corner" {
    read_liberty ${stem}_$corner.lib
    set cell [get_lib_cells ${design_top}_$corner/$design_top]
  }

  # Pins of the two views
  set lef_pins {}
  set lib_pins {}
  foreach name $signals {
    dict set lef_pins $name 1
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set lib_pins [get_name $pin] 1
  }
  set lef_only [llength [lmap name [dict keys $lef_pins] {if {[dict exists $lib_pins $name]} continue; set name}]]
  set lib_only [llength [lmap name [dict keys $lib_pins] {if {[dict exists $lef_pins $name]} continue; set name}]]
  result "pins" [expr {!$lef_only && !$lib_only && [dict size $lef_pins]}] \
    "[dict size $lef_pins] in the LEF, [dict size $lib_pins] in the Liberty, $lef_only only in the LEF, $lib_only only in the Liberty"

  # Wrapper with every signal pin on a port of its own
  set ports {}
  foreach name $signals {
    set direction [string tolower [[$master findMTerm $name] getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      if {[dict exists $ports $base]} {
        lassign [dict get $ports $base] direction low high
        dict set ports $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set ports $base [list $direction $bit $bit]
      }
    } else {
      dict set ports $name [list $direction {} {}]
    }
  }
  set wrapper [file join $build_dir ${design_top}_wrapper.v]
  set stream  [open $wrapper w]
  puts $stream "module ${design_top}_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name info} $ports {
    lassign $info direction low high
    puts $stream [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  }
  puts $stream "  $design_top u_block ("
  puts $stream [join [lmap name [dict keys $ports] {string cat "    .$name" "($name)"}] ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream

  need "wrapper" {
    read_verilog $wrapper
    link_design ${design_top}_wrapper
    set block [get_cells u_block]
  }
  set bound [get_full_name [get_lib_cells -of_objects $block]]
  set nets  [llength [get_nets -of_objects [get_pins -of_objects $block]]]
  result "wrapper" [expr {$bound eq "${design_top}_$corner/$design_top" && $nets == [llength $signals]}] \
    "u_block is $bound, $nets of its pins on wrapper ports"

  # Arcs of the model, by role
  set roles   {}
  set inputs  {}
  set outputs {}
  foreach edge [get_timing_edges -of_objects $block] {
    regexp {^\S+ -> \S+ (.+)$} [get_full_name $edge] -> role
    dict incr roles $role
    set from [get_property [get_property $edge from_pin] lib_pin_name]
    set to   [get_property [get_property $edge to_pin] lib_pin_name]
    if {$role eq "setup"} {
      dict lappend inputs $to $from
    } elseif {$role eq "Reg Clk to Q"} {
      dict lappend outputs $to $from
    }
  }
  set counts [lmap role [lsort [dict keys $roles]] {string cat "[dict get $roles $role] $role"}]
  result "arcs" [expr {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"]}] \
    [join $counts {, }]

  # Timing through the wrapper. Each data port gets a zero budget on the
  # clock of its arcs, so the slack shows the model's own times.
  check "timing check" {
    set clocks [exec python3 -c {
import json, sys
for clock in json.load(open(sys.argv[1]))["clocks"]:
    print(clock["port"], clock["period_ns"])
} [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : [file join $project_root design.json]}]]
    foreach {port period} $clocks {
      create_clock -name $port -period [expr {1000 * $period}] [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    dict for {port related} $inputs {
      set add {}
      foreach clock [lsort -unique $related] {
        set_input_delay 0 -clock $clock {*}$add [get_ports $port]
        set add -add_delay
      }
    }
    dict for {port related} $outputs {
      set add {}
      foreach clock [lsort -unique $related] {
        set_output_delay 0 -clock $clock {*}$add [get_ports $port]
        set add -add_delay
      }
    }

    set block_inputs [get_pins -of_objects $block -filter "direction == input"]
    set setup_end [lindex [find_timing_paths -to $block_inputs -path_delay max] 0]
    set hold_end  [lindex [find_timing_paths -to $block_inputs -path_delay min] 0]
    set out_end   [lindex [find_timing_paths -from [get_pins -of_objects $block -filter "direction == output"] -path_delay max] 0]
    set ends {}
    foreach {label end} [list setup $setup_end output $out_end] {
      if {$end eq ""} {
        lappend ends "no $label path"
        continue
      }
      lappend ends [format "%s slack %.2f ps at %s" $label [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    lappend ends [expr {$hold_end eq "" ? "no hold path" : "hold path found"}]
    result "timing check" [expr {$setup_end ne "" && $hold_end ne "" && $out_end ne ""}] [join $ends {, }]

    # With a zero budget and an ideal clock, the worst hold slack is the time
    # after the edge at the block's clock pin that an input must hold. That is
    # a figure for the top to meet, not a fault of the block, so it is shown
    # as such and not judged here.
    if {$hold_end ne ""} {
      note [format "      input hold requirement at the block pin, ideal clock: %.2f ps at %s" \
        [expr {-[get_property $hold_end slack]}] [get_full_name [get_property $hold_end endpoint]]]
    }
    if {$setup_end ne ""} {
      with_output_to_variable path {report_checks -to [get_property $setup_end endpoint] -path_delay max -digits 2}
      note [string trimright $path]
    }
  }
  finish
}

# ------------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ------------------------------------------------------------------------------

need "netlist/$corner" {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $stem.v
  if {![link_design -no_black_boxes $design_top]} {
    error "a cell of $stem.v has no Liberty view"
  }
}
result "netlist/$corner" 1 "[llength [get_cells *]] instances of $design_top linked"

# The constraints must stand alone
set sdc $::env([string toupper $mode]_SDC)
need "constraints/$mode" {
  set stream [open $sdc]
  set text   [read $stream]
  close $stream
}
set sources [regexp -all -inline -line {^\s*source\s.*$} $text]
result "stand-alone/$mode" [expr {![llength $sources]}] \
  [expr {[llength $sources] ? "[file tail $sdc] runs [join $sources {; }]" : "[file tail $sdc] sources no file"}]

# Every object query is watched, so that one that finds nothing fails here
# instead of dropping its constraint with a warning.
set unmatched {}
proc note_unmatched {command code result operation} {
  if {$code == 0 && [llength $result] == 0 && [lsearch -exact $command -quiet] < 0} {
    lappend ::unmatched $command
  }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  trace add execution ::sta::$query leave note_unmatched
}
need "constraints/$mode" {
  read_sdc $sdc
}
foreach query $queries {
  trace remove execution ::sta::$query leave note_unmatched
}
result "objects/$mode" [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "[llength $unmatched] queries find nothing, first: [lindex $unmatched 0]" : "every query finds its objects, [llength [all_clocks]] clocks"}]

check "case analysis/$mode" {
  with_output_to_variable text {report_constant [get_ports scan_en]}
  set held [expr {[regexp {case=(\S+)} $text -> value] ? $value : "none"}]
  result "case analysis/$mode" [expr {$held eq [dict get $scan_hold $mode]}] "scan_en held at $held"
}

set spef ${stem}_$corner.spef
if {[info exists ::env(SPEF_VIEW)] && $::env(SPEF_VIEW) ne ""} {
  set spef $::env(SPEF_VIEW)
}
need "parasitics/$corner" {
  read_spef $spef
}
# A driver whose net has no load, such as a full adder's unused carry
# output, has no wire to extract and is only counted.
check "parasitics/$corner" {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unparsed report: $text"
  }
  set missing 0
  set unloaded 0
  set section none
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
      set section [expr {$part eq "" ? "missing" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$section ne "missing" || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unparsed driver: $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter direction==input]] +
                                      [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
    if {$loads == 0} {
      incr unloaded
    } else {
      incr missing
    }
  }
  if {$missing + $unloaded != $listed} {
    error "unparsed report: $listed drivers listed, $missing with loads and $unloaded without"
  }
  result "parasitics/$corner" [expr {$missing == 0 && $partial == 0}] \
    "[file tail $spef]: $missing loaded drivers without parasitics, $partial in part, $unloaded drivers with no load"
}

# check_setup prints a count for each kind of gap and nothing when there is none
check "unconstrained/$mode" {
  with_output_to_variable text {check_setup -verbose}
  set gaps {}
  set unparsed {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.+?)\.$} $line -> count what]} {
      dict set gaps $what $count
    } elseif {[string trim $line] ne "" && ![string match " *" $line]} {
      lappend unparsed $line
    }
  }
  set unconstrained 0
  dict for {what count} $gaps {
    if {[string match "unconstrained endpoint*" $what]} {
      set unconstrained $count
    }
  }
  result "unconstrained/$mode" [expr {$unconstrained == 0 && ![llength $unparsed]}] \
    [expr {[llength $unparsed] ? "unparsed line: [lindex $unparsed 0]" : "$unconstrained unconstrained endpoints"}]
  set others [lmap {what count} $gaps {string cat "$count $what"}]
  result "check_setup/$mode" [expr {![dict size $gaps]}] \
    [expr {[llength $others] ? [join $others {, }] : "no gaps"}]
}

check "slack/$mode/$corner" {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set shown [lmap slack [list $setup $hold] {
    expr {abs($slack) < 1e30 ? [format "%.2f ps" $slack] : "none timed"}
  }]
  result "slack/$mode/$corner" [expr {abs($setup) < 1e30 && abs($hold) < 1e30}] \
    "setup [lindex $shown 0], hold [lindex $shown 1]"
}

finish
