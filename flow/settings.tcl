# ============================================================================
# settings.tcl : shared settings of every layout stage
# ============================================================================

# ----------------------------------------------------------------------------
# Stage interface
# ----------------------------------------------------------------------------
#
# make runs each stage from the project root as one session of the layout
# tool, which sources flow/<stage>.tcl. A stage script sources this file
# first and then reads and writes only these:
#
#   env(IN_NETLIST)  synthesized netlist (floorplan only)
#   env(IN_DB)       database of the previous stage (every later stage)
#   env(OUT_DB)      database that the stage writes, $(OUT)/<n>_<stage>.odb
#   env(OUT_DEF)     when set, a DEF of the same design, written after OUT_DB
#   env(OUT)         build folder, which also holds the derived technology
#   env(THREADS)     thread count
#
# Reports and logs go to $build_dir/reports and $build_dir/logs.

set project_root [file dirname [file dirname [file normalize [info script]]]]

if {[info exists env(OUT)]} {
  set build_dir [file normalize $env(OUT)]
} else {
  set build_dir [file join $project_root build conilon_dbt]
}

set report_dir [file join $build_dir reports]
set log_dir    [file join $build_dir logs]

if {[info exists env(THREADS)] && [string is integer -strict $env(THREADS)]} {
  set threads $env(THREADS)
} else {
  set threads 8
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_top conilon_dbt
set sdc_func   [file join $project_root constraints func.sdc]
set sdc_shift  [file join $project_root constraints shift.sdc]

# A grade of the block (FLOW_GRADE, such as g1000) takes its constraints from
# constraints/<grade>/ and its stage settings from flow/<grade>/. Release
# builds leave it unset.
if {[info exists env(FLOW_GRADE)] && $env(FLOW_GRADE) ne ""} {
  set flow_grade $env(FLOW_GRADE)
  set sdc_func   [file join $project_root constraints $flow_grade func.sdc]
  set sdc_shift  [file join $project_root constraints $flow_grade shift.sdc]
} else {
  set flow_grade ""
}

# Stages time func.sdc with the scan enable free, so that setup and hold
# repair also cover the scan-in paths of shift mode (see func.sdc).
set ::scan_en_free 1

# ----------------------------------------------------------------------------
# Kit and derived technology
# ----------------------------------------------------------------------------

if {[info exists env(FLOW_HOME)]} {
  set platform_dir [file join $env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# Written by scripts/derive_tech.py into the build folder
set tech_dir       [file join $build_dir tech]
set tech_lef       [file join $tech_dir asap7_tech_m7.lef]
set rc_script      [file join $tech_dir setRC.tcl]
set rcx_rules      [file join $tech_dir rcx_patterns.rules]
set tracks_setup   [file join $tech_dir make_tracks.tcl]
set routing_setup  [file join $tech_dir fastroute.tcl]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set vt_tags   {RVT R LVT L SLVT SL}
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]

# liberty(CORNER,VT): SS is slow, TT typical, FF fast
foreach corner {SS TT FF} {
  foreach {vt tag} $vt_tags {
    set liberty($corner,$vt) [list \
      [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
      [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] \
      [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]]
  }
}

# DFFHQx4 has no scan twin and no scan flop has an asynchronous reset
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Hold repair alone may take the kit's delay cells, which the bar on *xp*
# cells shuts out. One of them stands for two to four buffers on a port,
# scan-in or SRAM-pin path.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set site_name        asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set tie_high_cell    {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell     {TIELOx1_ASAP7_75t_R L}
set port_buffer_cell BUFx2_ASAP7_75t_R
set input_buffer_cell HB4xp67_ASAP7_75t_R
set hold_buffer_cell BUFx2_ASAP7_75t_R
set fill_cells [list]
foreach {vt tag} $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# Typical view only, in ns and pF, so it is read after the cells
set sram_master  fakeram_256x128
set sram_lef     [file join $lef_dir fakeram_256x128.lef]
set sram_liberty [file join $lib_dir fakeram_256x128.lib]
set macro_lefs   [list $sram_lef]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# Every threshold of the corner, RVT first, and the SRAM last
foreach {role corner} {slow SS typ TT fast FF} {
  set ${role}_libs [concat $liberty($corner,RVT) $liberty($corner,LVT) $liberty($corner,SLVT) [list $sram_liberty]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4
