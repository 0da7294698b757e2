# Clock balance and post-tree repair

# Balance the tree on the propagated clocks, before the port budgets are set
# from it
source [file join [file dirname [info script]] clock_balance.tcl]

# Read the constraints again now that port budgets can follow the tree, then
# repair setup and hold on the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
