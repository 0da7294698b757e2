# Child session of the ECO stage: check the rerouted nets' ground
# flow/eco.tcl runs it through run_child (flow/eco_check.tcl) with ::eco_in,
# the database to check, ::eco_nets, the rerouted nets, ::eco_round and
# ::eco_result. The router's checker sees a database's wires correctly only
# in a session that has not routed (see flow/eco_check.tcl).
read_db $::eco_in
source [file join [file dirname [info script]] eco_check.tcl]
set found [check_here $::eco_nets $::eco_round]
set file [open $::eco_result w]
puts $file [join $found "\n"]
close $file
