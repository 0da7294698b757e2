# Timing model of one corner and mode

# Load one corner only. With several loaded, the fast model gets the slow
# corner's clock-to-output delays.
foreach name {VIEWS_DIR SPEF MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# Note the constraints' global derates
# A chip timer applies its own cell derates to the model's delay arcs, so the
# model divides them out again.
set cell_derate {early 1.0 late 1.0}
set check_derate {early 1.0 late 1.0}
rename set_timing_derate constraints_set_timing_derate
proc set_timing_derate {args} {
  global cell_derate check_derate
  set value [lindex $args end]
  if {[string is double -strict $value]} {
    set sides [expr {"-early" in $args ? "early" : "-late" in $args ? "late" : "early late"}]
    foreach side $sides {
      if {"-cell_delay" in $args} {
        dict set cell_derate $side $value
      }
      if {"-cell_check" in $args} {
        dict set check_derate $side $value
      }
    }
  }
  constraints_set_timing_derate {*}$args
}

source [file dirname [info script]]/timing_session.tcl
if {!$::clock_tree_built} {
  puts "FAIL $::env(DESIGN_ODB) is not routed: views come from the routed database"
  exit 1
}
puts "views: cell derates $cell_derate, check derates $check_derate"
set views $::env(VIEWS_DIR)
file mkdir $views
set suffix [dict get {SS slow TT typical FF fast} $corner]
set model_name pdaf_wsched_${mode}_$suffix
source [file dirname [info script]]/timing_model.tcl

# Turn the supply pins into pg_pins
# write_timing_model gives VDD and VSS as plain inputs, which a chip's timer
# would then see as unconstrained signal pins.
foreach side {early late} {
  set text [dict get $library_text $side]
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    puts "FAIL no nom_voltage in the $side model"
    exit 1
  }
  set replaced 0
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    incr replaced [regsub $pattern $text $pg_pin text]
  }
  if {$replaced != 2} {
    puts "FAIL found $replaced of the two supply pins in the $side model"
    exit 1
  }
  regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text
  set lib_file $views/${model_name}_$side.lib
  set target [open $lib_file w]
  puts $target $text
  close $target
  puts "views: wrote $lib_file, supplies at $volts V"
}

# Copy the extraction for this corner
# The platform's extraction rules have one model, so every corner's file
# holds the same parasitics.
set spef_file $views/pdaf_wsched_$suffix.spef
if {[file normalize $spef] ne [file normalize $spef_file]} {
  file copy -force $spef $spef_file
}
puts "views: wrote $spef_file"
