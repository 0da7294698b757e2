# Timing model and parasitics of one corner

# Load one corner only. With several loaded, the fast model gets the slow
# corner's clock-to-output delays. The model is written in the functional mode.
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
set suffix [dict get {SS slow TT typical FF fast} $corner]

# Write the timing model
set lib_file $views/pdaf_wsched_$suffix.lib
write_timing_model -library_name pdaf_wsched_$suffix -cell_name pdaf_wsched $lib_file

# Turn the supply pins into pg_pins
# write_timing_model gives VDD and VSS as plain inputs, which a chip's timer
# would then see as unconstrained signal pins.
set source [open $lib_file]
set text [read $source]
close $source
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  puts "FAIL no nom_voltage in $lib_file"
  exit 1
}
set replaced 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  incr replaced [regsub $pattern $text $pg_pin text]
}
if {$replaced != 2} {
  puts "FAIL found $replaced of the two supply pins in $lib_file"
  exit 1
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text
set target [open $lib_file w]
puts -nonewline $target $text
close $target
puts "views: wrote $lib_file, supplies at $volts V"

# Copy the extraction for this corner
# The platform's extraction rules have one model, so every corner's file
# holds the same parasitics.
set spef_file $views/pdaf_wsched_$suffix.spef
if {[file normalize $spef] ne [file normalize $spef_file]} {
  file copy -force $spef $spef_file
}
puts "views: wrote $spef_file"
