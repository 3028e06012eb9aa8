source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set view_corner $::env(CORNERS)

# one corner a session, so that each view keeps its own clock-to-output
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The timing model is written without the driving cell of the clock port, which it would count
# into every arc. The chip's own clock tree drives that port.
set flow_sdc [open $results/6_final.sdc]
set model_sdc [open $results/6_views.sdc w]
foreach line [split [read $flow_sdc] \n] {
  if {![string match "set_driving_cell *\[get_ports {clk}\]" $line]} {
    puts $model_sdc $line
  }
}
close $flow_sdc
close $model_sdc
read_sdc $results/6_views.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name baffin_jnd_$view_corner -cell_name baffin_jnd $views/baffin_jnd_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/baffin_jnd.lef
