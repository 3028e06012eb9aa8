source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# the difference stage, the engine skews and the port registers' offset on the repaired tree,
# with placement parasitics, before routing
source $::env(BACKEND_SCAN_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::stage_setup_scene {-scenes slow}
set ::stage_hold_scene {-scenes fast}
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] .. fast tree_report.tcl]
report_worst_slack -max
report_worst_slack -min
