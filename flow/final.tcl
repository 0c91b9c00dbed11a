# ==============================================================================
# final.tcl : hand-off views of the routed block
# ==============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

# Sign-off holds the scan enable low in functional mode, and so do the views
set ::scan_en_free     0
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# With several corners loaded, every view gets the slow clock-to-output, so
# each corner's view is written in a session of its own, from the final
# database and the SPEF that the main session wrote beside it.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set stem   [file rootname $::env(IN_DB)]
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  source $rc_script
  read_spef ${stem}_$corner.spef

  # The clock port's driving cell would be counted into every arc of the
  # model, so the constraints are read without any driving cell.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $sdc_func
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  read_spef ${stem}_$corner.spef

  report_checks -path_delay min_max -format end
  write_timing_model -library_name ${design_top}_$corner ${stem}_$corner.lib
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# Each mode is read in a session of its own, over the parasitics of all three
# corners, so that every port budget refers to the register nearest the mean
# clock arrival at each corner. The timer then writes the mode back out with
# those reference pins resolved, which frees it from the helper that the
# source constraints call. VIEW_SDC and VIEW_OUT name other source
# constraints of the mode, such as another bin's, and the view they give.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set stem [file rootname $::env(IN_DB)]
  set source_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : [set sdc_$mode]}]
  set view_sdc   [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "${stem}_$mode.sdc"}]
  define_corners slow fast typ
  foreach corner {slow fast typ} {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  source $rc_script
  foreach corner {slow fast typ} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  read_sdc $source_sdc
  write_sdc $view_sdc

  # write_sdc names the slow library in every set_driving_cell, and writes the
  # SRAM's derates once for each corner's copy of its library. The library
  # name is dropped, so that each corner takes its own view of the cell as in
  # the source constraints, and so are the repeated derates.
  set stream [open $view_sdc]
  set lines  [split [read -nonewline $stream] \n]
  close $stream
  set kept {}
  foreach line $lines {
    regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    if {[string match set_timing_derate* $line] && $line in $kept} {
      continue
    }
    lappend kept $line
  }
  set stream [open $view_sdc w]
  puts $stream [join $kept \n]
  close $stream
  exit
}

set stem     [file rootname $::env(OUT_DB)]
set def_file [expr {[info exists ::env(OUT_DEF)] ? $::env(OUT_DEF) : "$stem.def"}]

# ------------------------------------------------------------------------------
# Database, DEF and netlists
# ------------------------------------------------------------------------------

# Written ahead of extraction, which may drop the router's metal patches
write_db  $::env(OUT_DB)
write_def $def_file

# Fill, decap and tap cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# ------------------------------------------------------------------------------
# Abstract and GDS
# ------------------------------------------------------------------------------

# The writer covers each used layer with one obstruction of the whole block,
# pins included. The pins are cut free, and the M7 supply pins opened to the
# south edge, where the block leaves their columns empty.
write_abstract_lef -bloat_occupied_layers $stem.lef
exec python3 scripts/cut_abstract_obs.py \
  --lef          $stem.lef \
  --tech         $tech_lef \
  --def          $def_file \
  --supply-entry south \
  --out          $stem.lef >@ stdout 2>@ stderr

# Stock cell layouts of the three thresholds. The SRAMs have no layout in the
# kit and stay black boxes, as their LEF describes them.
set cell_gds [lmap flavour {R L SL} {
  string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds
}]
exec python3 scripts/merge_gds.py \
  --def         $def_file \
  --top         $design_top \
  --tech        $platform_dir/KLayout/asap7.lyt \
  --lef         $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds         {*}$cell_gds \
  --allow-empty "^$sram_master\$" \
  --out         $stem.gds >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
source $rc_script

# The kit has one set of extraction rules, so the corners share the wires'
# parasitics and differ in their cells.
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast typ} {
  write_spef ${stem}_$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner ${stem}_$corner.spef
}

read_sdc $sdc_func
foreach corner {slow fast typ} {
  read_spef -corner $corner ${stem}_$corner.spef
}
report_checks -path_delay min_max -format end
report_worst_slack -max
report_worst_slack -min
report_tns
