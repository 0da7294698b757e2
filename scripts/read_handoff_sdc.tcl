# Hand-off constraints read back into OpenSTA

foreach name {VIEWS_DIR CORNER MODE SLACKS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set suffix [dict get {SS slow TT typical FF fast} $corner]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/pdaf_wsched_${mode}_$suffix.sdc"}]

# Refuse a file that would lean on the sign-off tool's script
set source_file [open $sdc]
set text [read $source_file]
close $source_file
foreach word {/opt/signoff at_mean_arrival SIGNOFF_MODE} {
  if {[string first $word $text] >= 0} {
    puts "FAIL $sdc mentions $word"
    exit 1
  }
}

# Read the corner's libraries
source [file join [file dirname [info script]] corner_libraries.tcl]

# Link the final netlist, constrain it and annotate it
read_verilog $views/pdaf_wsched.v
link_design pdaf_wsched
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $views/pdaf_wsched_$suffix.spef
puts "read back: $sdc on pdaf_wsched.v with pdaf_wsched_$suffix.spef"

source [file dirname [info script]]/report_slacks.tcl
