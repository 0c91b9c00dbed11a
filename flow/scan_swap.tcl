# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

# The port may already have an input buffer, so the enable is taken from the
# net behind it, which also reaches the clock gates' test enables.
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no port scan_en"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}
while 1 {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set load [lindex $loads 0]
  set master [[$load getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    break
  }
  foreach iterm [[$load getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_net [$iterm getNet]
    }
  }
}
puts "Scan enable net: [$enable_net getName]"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, which the database can't swap
# in place. Each flop is rebuilt as its twin under the same name, with the
# same connections and placement.
array set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no master SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${inst_name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net

  lassign [$inst getLocation] x y
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped([$twin getName])
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $report_dir
set report [open [file join $report_dir 4_scan_swap.rpt] w]
set total 0
foreach name [lsort [array names swapped]] {
  puts $report [format "%-24s %6d" $name $swapped($name)]
  incr total $swapped($name)
}
puts $report [format "%-24s %6d" total $total]
close $report
puts "Swapped $total flops to scan flops"

if {$total == 0} {
  error "no DFFHQN flop found to swap"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
