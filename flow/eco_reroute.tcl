# Child session of the ECO stage: route again the named nets of a database
# flow/eco.tcl runs it through run_child (flow/eco_check.tcl) with ::eco_in
# and ::eco_out, the databases before and after, ::eco_nets, the nets to
# route again, ::eco_drc_report, ::eco_route_args and ::eco_result, which
# gets the router's marker count. Every other routed net is held as special
# wiring while the router runs, as in the stage's first routing.
read_db $::eco_in
source [file join [file dirname [info script]] eco_hold.tcl]
set block [ord::get_db_block]
set marked [dict create]
foreach name $::eco_nets {
  dict set marked $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $marked [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    incr rerouted
    continue
  }
  dict set ::kept_guides [$net getName] [save_guides $net]
  lappend ::held $net [hold_net $net]
}
if {$rerouted != [dict size $marked]} {
  utl::error FLW 966 "eco round: [dict size $marked] nets named, $rerouted of them routed"
}
puts "eco round: $rerouted nets to route again, [expr {[llength $::held] / 2}] held"
global_route -allow_congestion
detailed_route -output_drc $::eco_drc_report {*}$::eco_route_args
set markers [detailed_route_num_drvs]
release_held
write_db $::eco_out
set file [open $::eco_result w]
puts $file $markers
close $file
