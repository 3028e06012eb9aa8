# clock tree
# Timing repair waits for the hook, which reads the constraints again once the tree exists, so
# that the port budgets count from the built tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts.tcl
export BACKEND_SDC = $(PROJECT_DIR)/constraints/func.sdc
export BACKEND_SCAN_TCL = $(FLOW_DIR)scan_timing.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# repair, after the tree and at global route
# Hold is repaired at both corners with 15 ps to spare, for the parasitics that only extraction
# sees and for the block's hold inside the chip, which reads a few ps worse than alone. The worst
# extracted fast-corner paths (ports and engine to window writer) lose 7 to 11 ps from the flow's
# figure: with 10 ps route-1 missed by 1.5 ps, and with 20 ps signoff-3 kept 9.2 ps but spent
# most of its 8,717 hold buffers on scan hops whose slack lay between 0 and 20 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# The stock reports time paths from every input, which can run without end where an input
# (scan_en) reaches the clock gates ahead of the reference pin of the port budgets. The hooks
# print their own figures instead.
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl

# The technology LEF has no antenna rules, so there is nothing for the router to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# detailed route
# The router is left at its last markers after ten passes. Past the fourth pass only the pins at
# the abutted bank edges were left, and each further pass of the stock 64 took up to 4 minutes.
export DETAILED_ROUTE_END_ITERATION = 10
# Markers left after the last pass are mended by a scripted routing ECO in the same step: their
# nets are routed again around an obstruction over each marker (flow/route_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_eco.tcl

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_timing.tcl
