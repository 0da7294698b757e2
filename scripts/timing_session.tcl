# Timing session for the project's own checks

foreach name {DESIGN_ODB CORNER MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)

# Read the corner's libraries
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# Count routed signal nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Extract a routed design once into the SPEF, which every later session reuses
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$routed > 0 && $spef eq ""} {
  puts "FAIL a routed design needs SPEF set"
  exit 1
}
if {$routed > 0 && ![file exists $spef]} {
  puts "timing session: extracting $routed routed nets into $spef"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
}

# Constrain as sign-off does: mode variable, propagated clocks after the tree, on-chip variation
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
# TREE_BUILT=1 propagates the clocks of a built but unrouted tree as well
set ::clock_tree_built [expr {$routed > 0 || ([info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT) eq "1")}]
source constraints/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# Read parasitics after the SDC, since the timer keeps reduced nets made before a set_load
if {$routed > 0} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "timing session: $::env(DESIGN_ODB), corner $corner, mode $mode, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
