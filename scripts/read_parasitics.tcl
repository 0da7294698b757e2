# Parasitics read back into OpenSTA with the netlist

foreach name {VIEWS_DIR CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set suffix [dict get {SS slow TT typical FF fast} $corner]

# Read the corner's libraries
source [file join [file dirname [info script]] corner_libraries.tcl]

# Link the netlist and annotate it
read_verilog $views/pdaf_wsched.v
link_design pdaf_wsched
read_spef $views/pdaf_wsched_$suffix.spef
puts "read back: pdaf_wsched_$suffix.spef on pdaf_wsched.v, [llength [get_nets -hierarchical *]] nets"
