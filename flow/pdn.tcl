# ==============================================================================
# pdn.tcl : power grid from M1 rails to M7 supply pins
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The through bus crosses on M5 and M7 between the strap pairs. floorplan.tcl
# placed its pins for this M5 width, spacing, pitch and offset, and M7 repeats
# every second M5 period above the M5 pair.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.376  -offset 2.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376  -offset 1.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.752 -offset 1.500

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart, under the 45 nm that the
# sign-off deck wants, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The core M5 straps run over the SRAMs, which block only M1 to M4, and land on
# their M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $sram_master] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Track share
# ------------------------------------------------------------------------------

# A track counts as taken where a minimum-width wire on it would come closer
# to a supply shape than the layer's spacing for that shape's width.
set core [$block getCoreArea]
set limit 0.30
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks {}
    foreach y [$grid getGridY] {
      if {$y >= [$core yMin] && $y <= [$core yMax]} {
        lappend tracks $y
      }
    }
  } else {
    set tracks {}
    foreach x [$grid getGridX] {
      if {$x >= [$core xMin] && $x <= [$core xMax]} {
        lappend tracks $x
      }
    }
  }

  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set low  [$box yMin]
          set high [$box yMax]
        } else {
          set low  [$box xMin]
          set high [$box xMax]
        }
        set clearance [expr {[$layer getSpacing [expr {$high - $low}]] + $half}]
        lappend spans [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
      }
    }
  }

  set taken 0
  foreach track $tracks {
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {double($taken) / [llength $tracks]}]
  puts [format "Grid share of %s tracks: %d of %d, %.1f %% (limit %.0f %%)" \
    $layer_name $taken [llength $tracks] [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    error "power grid takes [format %.1f [expr {100 * $share}]] % of the $layer_name tracks"
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
