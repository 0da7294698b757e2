# Clock tree, routing and final settings

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl

# routing and final report
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS ?= 0
