# Slacks of the ECO stage's database on a fresh extraction

# The stage's make rule copies the ECO database to 5_route.odb and extracts
# it in a session of its own (flow/extract.tcl) before this one. The
# constraints are loaded as in flow/eco.tcl, and the lines are added to the
# stage's report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 1_synth.sdc
foreach name {ECO_REPORT FLOW_SDC SPEF_IN} {
  if {![info exists ::env($name)]} {
    utl::error FLW 967 "$name is not set"
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}
set values {}
foreach {corner kind} {slow max slow min fast max fast min} {
  lappend values [worst_slack -corner $corner -$kind]
}
lassign $values slow_setup slow_hold fast_setup fast_hold
set report [open $::env(ECO_REPORT) a]
foreach line [list \
  [format "%-7s setup SS %8.1f ps  FF %8.1f ps   hold SS %8.1f ps  FF %8.1f ps" \
    after $slow_setup $fast_setup $slow_hold $fast_hold] \
  "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations after, on the written database extracted again"] {
  puts $line
  puts $report $line
}
close $report
