# ============================================================================
# shift.sdc : late port register case, shift mode
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports d_in*]
set_load 5 [all_outputs]
set_max_transition 40 -clock_path [all_clocks]
set_input_delay  -clock clk 470 [get_ports d_in*]
set_output_delay -clock clk 590 [get_ports q_out*]
