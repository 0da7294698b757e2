# Clock tree, routing and final settings

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# Fill the M6 pads of the bank grid's via stacks before the router runs, so
# that it keeps its wires clear of the fill (run 11: two spacing markers with
# the fill added after routing)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pad_fill.tcl

# Bound detailed routing. In run 6 the markers stopped falling after the
# seventh pass, and each further pass took about four minutes.
export DETAILED_ROUTE_END_ITERATION = 20

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS ?= 0
