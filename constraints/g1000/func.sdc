# ============================================================================
# func.sdc : functional mode constraints of the 1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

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

# The layout flow sets ::scan_en_free, so that its repair also sees the
# scan-in paths, whose hold is the same at the shift period. The enable then
# gets an east-edge budget below.
set scan_enable_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]

if {!$scan_enable_free} {
  # Scan enable is held low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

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
# clk: bank notices (west)
# ----------------------------------------------------------------------------

set notice_inputs [get_ports notice*]
set_input_delay {*}$core_edge -max 400 $notice_inputs
set_input_delay {*}$core_edge -min 0   $notice_inputs

# ----------------------------------------------------------------------------
# clk: writeback and acknowledgments (east)
# ----------------------------------------------------------------------------

set writeback_outputs [get_ports {wb_valid wb_bank* wb_line* wb_mask*}]
set_output_delay {*}$core_edge -max 502 $writeback_outputs
set_output_delay {*}$core_edge -min 0   $writeback_outputs

set writeback_inputs [get_ports {wb_ready ack_valid}]
set_input_delay {*}$core_edge -max 502 $writeback_inputs
set_input_delay {*}$core_edge -min 0   $writeback_inputs

# ----------------------------------------------------------------------------
# clk: release handshake and core reset (east)
# ----------------------------------------------------------------------------

# rst_n is timed as an input of clk with the budget of the release request,
# its neighbour on the east edge.
set release_inputs [get_ports {release_req rst_n}]
set_input_delay {*}$core_edge -max 451 $release_inputs
set_input_delay {*}$core_edge -min 0   $release_inputs

set_output_delay {*}$core_edge -max 451 [get_ports release_done]
set_output_delay {*}$core_edge -min 0   [get_ports release_done]

# ----------------------------------------------------------------------------
# clk: through bus (south in, north out)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 451 [get_ports xbar_in_*]
set_input_delay  {*}$core_edge -min 0   [get_ports xbar_in_*]
set_output_delay {*}$core_edge -max 451 [get_ports xbar_out_*]
set_output_delay {*}$core_edge -min 0   [get_ports xbar_out_*]

# ----------------------------------------------------------------------------
# clk: scan ports (east)
# ----------------------------------------------------------------------------

# Scan-in pins of the flops keep their setup checks with the enable low, so
# chains 0 to 14 get east-edge budgets here too.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 451 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 451 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

if {$scan_enable_free} {
  set_input_delay {*}$core_edge -max 451 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0   [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# ring_clk: register ring, ring reset and scan chain 15 (east)
# ----------------------------------------------------------------------------

# ring_rst_n is timed as an input of ring_clk with the ring's budget. Chain 15
# holds the ring_clk flops, so its scan ports belong to this clock.
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[15]}]
set_input_delay {*}$ring_edge -max 2500 $ring_inputs
set_input_delay {*}$ring_edge -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_output_delay {*}$ring_edge -max 2500 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous and every crossing is a synchronizer or data held
# by a handshake. Each path is bounded to one core period, so that held data
# settles before its synchronized request, and hold is not checked.

# Core to ring: bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
