# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]

# Chains 0 to 14 hold the clk flops and chain 15 the ring_clk flops
set core_clock  clk
set ring_clock  ring_clk
set core_chains 15
set ring_chain  15

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input through which a buffer, an inverter or a clock gate passes a
# clock; empty for any other cell
proc passed_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    return [lindex $inputs 0]
  }
  return ""
}

# The input port behind a net, through buffers, inverters and clock gates,
# and whether it arrives inverted
proc port_behind {net} {
  global port_of_net
  set key [$net getName]
  if {[info exists port_of_net($key)]} {
    return $port_of_net($key)
  }
  set found {"" 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list [$bterm getName] 0]
    }
  }
  if {[lindex $found 0] eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [passed_input $inst]
      if {$input ne "" && [$input getNet] ne "NULL"} {
        lassign [port_behind [$input getNet]] port inverted
        if {[string match *INV* [[$inst getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        set found [list $port $inverted]
      }
    }
  }
  set port_of_net($key) $found
  return $found
}

# The flop that drives a net, through buffers and inverters only
proc feeding_flop {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [passed_input $inst]
    if {$input eq "" || [string match ICG* [[$inst getMaster] getName]] || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# The net behind a port and its input buffers
proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[driver_output [[lindex $loads 0] getInst]] getNet]
  }
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flops {}
set core_flops {}
set ring_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
    error "[$inst getName] is a [$master getName], which no chain can take"
  }
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [lindex [port_behind $clock_net] 0]}]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set domain($inst) $port
  lappend flops $inst
  if {$port eq $core_clock} {
    lappend core_flops $entry
  } elseif {$port eq $ring_clock} {
    lappend ring_flops $entry
  } else {
    lappend unclocked "[$inst getName] ($port)"
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] flops are on neither clock, such as [lrange $unclocked 0 4]"
}
puts "Flops: [llength $core_flops] on $core_clock, [llength $ring_flops] on $ring_clock"

# A synchronizer's first stage samples a flop of the other clock
set first_stages {}
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set source [feeding_flop $data_net]
  if {$source ne "" && $domain($source) ne $domain($inst)} {
    set first_stage($inst) 1
    lappend first_stages [$inst getName]
  }
}
puts "Synchronizer first stages: [llength $first_stages]"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops behind one clock gate follow each other, so that a scan link
# crosses between gated branches only once a group and needs no hold buffer
# for their skew. Flops of the ungated clock each form a group of their own.
proc gate_order {entries direction} {
  set groups {}
  foreach entry $entries {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    if {[llength [$net getITerms]] <= 64} {
      set key [$net getName]
    } else {
      set key [[lindex $entry 0] getName]
    }
    if {![info exists members($key)]} {
      lappend groups $key
      set members($key) {}
      set sum($key) 0
    }
    lappend members($key) $entry
    incr sum($key) [lindex $entry 1]
  }
  set order {}
  foreach key $groups {
    lappend order [list $key [expr {$sum($key) / [llength $members($key)]}]]
  }
  set result {}
  foreach group [lsort -integer -$direction -index 1 $order] {
    set result [concat $result [lsort -integer -$direction -index 1 $members([lindex $group 0])]]
  }
  return $result
}

# A band runs west along its lower half and back east along its upper half,
# so both of its ends lie near the scan ports on the east edge.
proc serpentine {entries} {
  set entries [lsort -integer -index 2 [lsort -integer -index 1 $entries]]
  set half [expr {[llength $entries] / 2}]
  set lower [gate_order [lrange $entries 0 [expr {$half - 1}]] decreasing]
  set upper [gate_order [lrange $entries $half end] increasing]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# A chain must not end on a first stage, whose output would then reach a port
proc settle_end {chain} {
  global first_stage
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [info exists first_stage([lindex $chain $last])]} {
    set moved [lindex $chain $last]
    lset chain $last [lindex $chain [expr {$last - 1}]]
    lset chain [expr {$last - 1}] $moved
    incr last -1
  }
  set end [lindex $chain end]
  if {[info exists first_stage($end)]} {
    error "chain ending at [$end getName] has only synchronizer stages"
  }
  return $chain
}

# Core flops: bands of equal count from south to north
set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
set count [llength $core_flops]
set bands {}
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last  [expr {($band + 1) * $count / $core_chains - 1}]
  lappend bands [lrange $core_flops $first $last]
}

# Bands go to the chains whose scan-in pins lie at the same height, south first
set pin_heights {}
for {set index 0} {$index < $core_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  lappend pin_heights [list $index [expr {$placed ? $y : $index}]]
}
set chain_of_band [lmap entry [lsort -integer -index 1 $pin_heights] {lindex $entry 0}]

for {set band 0} {$band < $core_chains} {incr band} {
  set chains([lindex $chain_of_band $band]) [settle_end [serpentine [lindex $bands $band]]]
}
set chains($ring_chain) [settle_end [serpentine $ring_flops]]

# The flops of a spare island follow each other on the first one's chain, so
# that an island adds at most two links between clock branches
foreach index [lsort -integer [array names chains]] {
  foreach inst $chains($index) {
    if {[regexp {^(spare_[a-z0-9]+_(?:ring)?flop)_(\d+)$} [$inst getName] -> stem number]} {
      lappend spare_flops($stem) [list $index $inst $number]
    }
  }
}
foreach stem [lsort [array names spare_flops]] {
  set members [lsort -integer -index 2 $spare_flops($stem)]
  lassign [lindex $members 0] index lead
  foreach member [lrange $members 1 end] {
    lassign $member other inst
    set position [lsearch -exact $chains($other) $inst]
    set chains($other) [lreplace $chains($other) $position $position]
    set position [lsearch -exact $chains($index) $lead]
    set chains($index) [linsert $chains($index) [expr {$position + 1}] $inst]
    set lead $inst
  }
}
if {[array size spare_flops]} {
  foreach index [array names chains] {
    set chains($index) [settle_end $chains($index)]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $output connect $net
  }
  return $net
}

# The scan-out port is tied low in the RTL. Its tie cell gives way to the
# chain's last flop, behind any output buffer that the port already has.
proc connect_scan_out {bterm net} {
  global block
  set consumer $bterm
  set old [$bterm getNet]
  while {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match TIE* $name]} {
      break
    }
    if {![string match BUF* $name] || [llength [$old getITerms]] + [llength [$old getBTerms]] != 2} {
      error "[$bterm getName] is driven by [$inst getName] ($name), not by a tie cell"
    }
    set consumer [passed_input $inst]
    set old [$consumer getNet]
  }
  $consumer disconnect
  $consumer connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? 1 : 0}}]
    if {1 ni $loads} {
      set driver [driver_of $old]
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

for {set index 0} {$index <= $ring_chain} {incr index} {
  set chain $chains($index)
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }

  set net [port_net $scan_in]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName] is already stitched"
    }
    $scan_input connect $net
    set net [output_net $inst]
  }
  connect_scan_out $scan_out $net
}

# Flops got the scan enable at the swap and clock gates from the RTL, and
# placement may have buffered the net since
set stray {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [port_behind $net] ne {scan_en 0}} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  error "[llength $stray] scan enables do not come from scan_en, such as [lrange $stray 0 4]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $report_dir
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $report_dir 6_scan_chains.rpt] w]
set order  [open [file join $build_dir 6_scan_chains.tsv] w]
puts $report [format "%-6s %-9s %6s  %-s" chain clock flops "first / last"]
puts $order "chain\tposition\tinstance"
for {set index 0} {$index <= $ring_chain} {incr index} {
  set chain $chains($index)
  set clock [expr {$index == $ring_chain ? $ring_clock : $core_clock}]
  puts $report [format "%-6d %-9s %6d  %s / %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  set position 0
  foreach inst $chain {
    puts $order "$index\t$position\t[$inst getName]"
    incr position
  }
}
puts $report "synchronizer first stages, none at a chain's end:"
foreach name [lsort $first_stages] {
  puts $report "  $name"
}
close $report
close $order
puts "Stitched [llength $flops] flops into [expr {$ring_chain + 1}] chains"

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
