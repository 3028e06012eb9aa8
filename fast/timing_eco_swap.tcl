# the timing ECO's cell swaps, made on the routed database as it was read
# fast/timing_eco.tcl writes the swaps when its repair changed no net and moved no cell; each
# swap keeps the cell's footprint and pins, so the wiring, fill and placement stand unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set steps $::env(ECO_STEPS)
read_db $results/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set handle [open $steps/vt_swaps.txt r]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # not a list: odb's names keep their brackets escaped
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master_name]} {
    utl::error FLW 972 "timing ECO: unparsed swap line: $line"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 958 "timing ECO: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 959 "timing ECO: $name and $master_name differ in size"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 960 "timing ECO: swapMaster failed on $name"
  }
  incr count
}
close $handle
if {![design_is_routed]} {
  utl::error FLW 956 "timing ECO: the design has unrouted nets"
}
check_placement -verbose
utl::info FLW 961 "timing ECO: $count cells swapped on the routed database"
write_db $steps/eco_route.odb

# timing on the swapped block, extracted again
read_sdc $results/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $steps/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $steps/eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
