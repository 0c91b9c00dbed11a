# ==============================================================================
# detail_place.tcl : repair at placement and legal placement
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_routing_layer-$max_routing_layer

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The partial blockages in the SRAM channels only cap the global placer's
# density. The legalizer treats every placement blockage as closed and would
# empty the channels, so they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer_cell

# An input's budget starts at the mean clock arrival, so a register clocked
# later behind a gate needs hold delay on its port path at FF. Where an input
# buffer drives register data pins alone, the largest delay cell takes its
# place and gives about 20 ps of that, where a chain of hold buffers would
# otherwise follow. It is kept as placed, since sizing would trade it back.
# Inputs with a wider load, such as the scan enable, keep the plain buffer.
set delay_master [[ord::get_db] findMaster $input_buffer_cell]
set delay_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ne $port_buffer_cell} {
      continue
    }
    set loads 0
    set data_only 1
    foreach output [$buffer getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] eq $buffer} {
          continue
        }
        incr loads
        if {[[$load getMTerm] getName] ni {D SI} || ![[[$load getInst] getMaster] isSequential]} {
          set data_only 0
        }
      }
    }
    if {$data_only && $loads > 0 && $loads <= 4} {
      $buffer swapMaster $delay_master
      $buffer setDoNotTouch 1
      incr delay_ports
    }
  }
}
puts "Input buffers swapped for $input_buffer_cell: $delay_ports"

# Timing repair may otherwise move loads from a port buffer onto the port
# itself, which leaves a port that meets logic with no buffer. The nets
# between the ports and their buffers are fixed from here on.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk ring_clk}} {
    continue
  }
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

repair_design

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added since the grid was built need their supply pins joined
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
