create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the tree is propagated once it is built; signoff and the post-tree flow set the flag
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# functional mode: every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# current block stream
set_input_delay {*}$outside -min 0 [get_ports {cur_valid cur_first cur_type[*] cur_data[*]}]
set_input_delay {*}$outside -max 376 [get_ports {cur_valid cur_first cur_type[*] cur_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports cur_ready]
set_output_delay {*}$outside -max 376 [get_ports cur_ready]

# reference stream
set_input_delay {*}$outside -min 0 [get_ports {ref_valid ref_first ref_data[*]}]
set_input_delay {*}$outside -max 376 [get_ports {ref_valid ref_first ref_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]
set_output_delay {*}$outside -max 376 [get_ports ref_ready]

# state in
set_input_delay {*}$outside -min 0 [get_ports {state_valid state_first state_data[*]}]
set_input_delay {*}$outside -max 470 [get_ports {state_valid state_first state_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports state_ready]
set_output_delay {*}$outside -max 470 [get_ports state_ready]

# results
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_input_delay {*}$outside -max 424 [get_ports res_ready]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -max 424 [get_ports {res_valid res_last res_data[*]}]

# reset and scan
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
