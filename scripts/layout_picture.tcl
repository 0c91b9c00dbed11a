# ==============================================================================
# layout_picture.tcl : small PNG of a placed or routed layout
# ==============================================================================

# QT_QPA_PLATFORM=offscreen LAYOUT_DEF=... PICTURE=... openroad -no_init -exit scripts/layout_picture.tcl

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set picture [file normalize $::env(PICTURE)]

# Cells, SRAMs, pins and the M7 stripes, since rails and lower straps would hide
# the cells. HIDDEN_LAYERS can name another set.
set hidden {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  set hidden $::env(HIDDEN_LAYERS)
}
set hidden_nets {}
if {[info exists ::env(HIDDEN_NETS)]} {
  set hidden_nets $::env(HIDDEN_NETS)
}
# Groups of instances too small to see, such as islands of spare cells, get a
# marker at their centre: MARKED is a regular expression whose first group
# names the group
set markers {}
if {[info exists ::env(MARKED)] && $::env(MARKED) ne ""} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::env(MARKED) [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {group points} $groups {
    set x 0.0
    set y 0.0
    foreach {px py} $points {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    lappend markers [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
  }
}
gui::show {
  gui::set_display_controls "*"                   visible false
  gui::set_display_controls "Layers/*"            visible true
  gui::set_display_controls "Instances/*"         visible true
  gui::set_display_controls "Nets/*"              visible true
  gui::set_display_controls "Shape Types/*"       visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar"      visible true
  gui::set_display_controls "Misc/Detailed view"  visible true
  gui::set_display_controls "Misc/Labels"         visible true
  foreach kind $::hidden_nets {
    gui::set_display_controls "Nets/$kind" visible false
  }
  foreach layer $::hidden {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach {x y} $::markers {
    gui::add_label $x $y "X" center yellow 14
  }
  gui::fit
  save_image -width 600 $::picture
} false
