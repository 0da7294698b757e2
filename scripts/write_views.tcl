# Hand-off views of one corner, in a session of its own: with several corners
# loaded, a fast view would get the slow corner's clock-to-output delays.
#   DESIGN_ODB  routed database     CORNER  SS, TT or FF     SPEF  extraction
#   VIEWS_DIR   output folder       ABSTRACT  1 to write the LEF and netlist too
# The timing model is written in the functional mode.
foreach name {VIEWS_DIR SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set ::env(MODE) func
set ::env(NO_DRIVING_CELL) 1
source [file dirname [info script]]/timing_session.tcl
if {!$::clock_tree_built} {
  puts "FAIL $::env(DESIGN_ODB) is not routed: views come from the routed database"
  exit 1
}
set views $::env(VIEWS_DIR)
file mkdir $views
set names {SS slow TT typical FF fast}
set suffix [dict get $names $corner]

write_timing_model -library_name pdaf_wsched_$suffix -cell_name pdaf_wsched $views/pdaf_wsched_$suffix.lib
puts "views: wrote $views/pdaf_wsched_$suffix.lib"

if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/pdaf_wsched.lef
  write_verilog $views/pdaf_wsched.v
  file copy -force $spef $views/pdaf_wsched.spef
  puts "views: wrote the abstract, netlist and parasitics"
}
