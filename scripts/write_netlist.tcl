# ==============================================================================
# write_netlist.tcl : netlists of a layout database
# ==============================================================================

# Run by the layout tool from the project root, with IN_DB, OUT_NETLIST,
# CHECK_NETLIST and REMOVED_PORTS in the environment.

source flow/settings.tcl

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Full netlist
# ------------------------------------------------------------------------------

write_verilog $::env(OUT_NETLIST)

# ------------------------------------------------------------------------------
# Copy for the equivalence check
# ------------------------------------------------------------------------------

# The scan outputs carry the stitched chains, which the RTL ties low, so they
# are taken off the copy. Their nets stay as inner wires.
set removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach port $::env(REMOVED_PORTS) {
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      # Port nets are fixed after placement; the copy only drops the port
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "no port matches $::env(REMOVED_PORTS)"
}
puts "Ports taken off the copy: $removed"

# Taps and other cells without signal pins hold no logic and have no Liberty view
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(CHECK_NETLIST)
