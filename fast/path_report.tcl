source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# placement timing at SS, with ideal clocks as the placer saw them
source $::env(BACKEND_SCAN_TCL)
estimate_parasitics -placement
set_cmd_units -time ns
set report $::env(PATH_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
  -format full -fields {capacitance slew fanout} -digits 4 > $report
report_worst_slack -max
report_tns -max
