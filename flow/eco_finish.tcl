# Child session of the ECO stage: antennas, row fill and supplies
# flow/eco.tcl runs it through run_child (flow/eco_check.tcl) with ::eco_in,
# the last routed copy, ::eco_out, the stage's database, and ::eco_result,
# which gets the number of nets with antenna violations.
read_db $::eco_in
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
write_db $::eco_out
set file [open $::eco_result w]
puts $file $antenna_nets
close $file
