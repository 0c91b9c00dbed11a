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
gui::show {
  gui::set_display_controls "*"                   visible false
  gui::set_display_controls "Layers/*"            visible true
  gui::set_display_controls "Instances/*"         visible true
  gui::set_display_controls "Nets/*"              visible true
  gui::set_display_controls "Shape Types/*"       visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar"      visible true
  gui::set_display_controls "Misc/Detailed view"  visible true
  foreach kind $::hidden_nets {
    gui::set_display_controls "Nets/$kind" visible false
  }
  foreach layer $::hidden {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::fit
  save_image -width 600 $::picture
} false
