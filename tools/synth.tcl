# ============================================================================
# synth.tcl : gatesyn synthesis of conilon_dbt
# ============================================================================
#
# Usage: gatesyn tools/synth.tcl RTL_FILES..  (from the project root, with
# OUT and THREADS in the environment)

source flow/settings.tcl

set rtl_files $argv
if {![llength $rtl_files]} {
  error "synth.tcl: no RTL files given"
}
file mkdir $build_dir $report_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, RVT first so that it sets the units and is preferred. LVT is
# allowed. SLVT is left to repair, which holds it to a quarter of the cells.
read_liberty {*}$liberty(SS,RVT)
read_liberty {*}$liberty(SS,LVT)
read_liberty $sram_liberty

# Scan flops come in after the floorplan
set_dont_use [concat $dont_use_cells SDFH*]

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef $sram_lef
flow_source $rc_script

set_tie_cells -low $tie_low_cell -high $tie_high_cell -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $design_top {*}$rtl_files
set_reset_inputs {rst_n ring_rst_n}

# No register is merged or dropped while something reads it, so the sign-off
# checks of the netlist against the RTL can follow every one. A register may
# store the complement, because the scan flop has only an inverted output and
# an inverter behind it would serve no function.
set_register_policy free
set_keep_registers

# The layout stages' constraints, with the scan enable free (settings.tcl)
read_sdc -read_dir /opt/signoff $sdc_func

# Clock gates of the RTL stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*} *]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages [file join $build_dir 1_synth_stages]

report_results                 > [file join $report_dir 1_synth_results.rpt]
report_cell_usage              > [file join $report_dir 1_synth_cells.rpt]
report_design_area             > [file join $report_dir 1_synth_area.rpt]
report_estimate -path_count 4  > [file join $report_dir 1_synth_estimate.rpt]
report_checks -path_count 20   > [file join $report_dir 1_synth_checks.rpt]

write_netlist [file join $build_dir 1_synth.v]
