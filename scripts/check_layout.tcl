# ==============================================================================
# check_layout.tcl : constraints, macros and supplies of a placed design
# ==============================================================================

# Run by the layout tool from the project root, with IN_DB and CHECK_MODE
# (func or shift) in the environment. Each mode gets a session of its own,
# because check_setup reported every endpoint of a mode read with -mode as
# unconstrained.

source flow/settings.tcl

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

# A check that stops with an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

read_db $::env(IN_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

set mode  $::env(CHECK_MODE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every object query of the constraints is watched, so that a pattern that
# finds nothing fails here instead of dropping its constraint with a warning.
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
read_sdc [set sdc_$mode]
foreach query $queries {
  trace remove execution ::sta::$query leave note_unmatched
}

result "constraint objects/$mode" [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? "[llength $unmatched] queries find nothing, first: [lindex $unmatched 0]" : "every query of [file tail [set sdc_$mode]] finds its objects"}]

# check_setup prints nothing when every endpoint is timed
check "unconstrained/$mode" {
  with_output_to_variable found {check_setup -unconstrained_endpoints -verbose}
  set lines [lsearch -all -inline -not -exact [split [string trim $found] \n] ""]
  result "unconstrained/$mode" [expr {[llength $lines] == 0}] \
    [expr {[llength $lines] ? [join [lrange $lines 0 4] "; "] : "every endpoint is timed"}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

check "macro placement" {
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
          [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [expr {[llength $boxes] / 2}]
  result "macro placement" [expr {[llength $faults] == 0 && $count > 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "$count macros fixed, inside the core, on grid, apart"}]
}

# Cells against macros, rows and each other
set illegal [catch {check_placement -verbose} message]
result "cell placement" [expr {!$illegal}] [expr {$illegal ? "illegal: $message" : "legal"}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

check "supply pins" {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  result "supply pins" [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] supply pins open or on a wrong net, first: [lrange $open 0 2]" : "every supply pin is on its supply net"}]
}

foreach net {VDD VSS} {
  set open [catch {check_power_grid -net $net} message]
  result "grid $net" [expr {!$open}] [expr {$open ? "open: $message" : "every shape of $net is connected"}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "layout check ($mode): $failures failed"
  exit 1
}
puts "layout check ($mode): all passed"
