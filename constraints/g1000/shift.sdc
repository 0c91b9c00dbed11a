# ============================================================================
# shift.sdc : scan shift mode constraints of the 1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# Every input is driven by BUFx2_ASAP7_75t_R and every output drives 5 fF.
# The cell is named without its library, so each corner takes its own view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 14 (east)
# ----------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs

# ----------------------------------------------------------------------------
# clk: functional ports, as in functional mode
# ----------------------------------------------------------------------------

# Data pins keep their setup checks with the enable high, so the functional
# ports keep their budgets and no endpoint is left unconstrained.
set notice_inputs [get_ports notice*]
set_input_delay {*}$core_edge -max 400 $notice_inputs
set_input_delay {*}$core_edge -min 0   $notice_inputs

set writeback_outputs [get_ports {wb_valid wb_bank* wb_line* wb_mask*}]
set_output_delay {*}$core_edge -max 502 $writeback_outputs
set_output_delay {*}$core_edge -min 0   $writeback_outputs

set writeback_inputs [get_ports {wb_ready ack_valid}]
set_input_delay {*}$core_edge -max 502 $writeback_inputs
set_input_delay {*}$core_edge -min 0   $writeback_inputs

set release_inputs [get_ports {release_req rst_n}]
set_input_delay {*}$core_edge -max 451 $release_inputs
set_input_delay {*}$core_edge -min 0   $release_inputs

set_output_delay {*}$core_edge -max 451 [get_ports release_done]
set_output_delay {*}$core_edge -min 0   [get_ports release_done]

set_input_delay  {*}$core_edge -max 451 [get_ports xbar_in_*]
set_input_delay  {*}$core_edge -min 0   [get_ports xbar_in_*]
set_output_delay {*}$core_edge -max 451 [get_ports xbar_out_*]
set_output_delay {*}$core_edge -min 0   [get_ports xbar_out_*]

# ----------------------------------------------------------------------------
# ring_clk: scan chain 15 and the register ring (east)
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_edge -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {scan_out[15]}]

set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_edge -max 2500 $ring_inputs
set_input_delay {*}$ring_edge -min 0    $ring_inputs

set_output_delay {*}$ring_edge -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks share a period here but are still driven apart, and no chain
# crosses between them. The functional crossings keep their bound.

# Core to ring: bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
