# Timing model with the constraints of one mode

foreach name {MODEL NETLIST SDC MODE CORNER WORK_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set work $::env(WORK_DIR)
file mkdir $work

# Take the port declarations from the head of the netlist
set source [open $::env(NETLIST)]
set declarations {}
set ports {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range port]} {
    lappend declarations [string trim $line]
    lappend ports $port
  } elseif {[llength $ports] > 0 && [string trim $line] eq ""} {
    break
  }
}
close $source
if {[llength $ports] == 0} {
  puts "FAIL no port declarations at the head of $::env(NETLIST)"
  exit 1
}

# Wrap one instance of the model in a top of the same ports
set connections {}
foreach port $ports {
  lappend connections ".$port\($port\)"
}
set wrapper $work/model_top.v
set target [open $wrapper w]
puts $target "module pdaf_wsched_top ([join $ports {, }]);"
foreach declaration $declarations {
  puts $target " $declaration"
}
puts $target " pdaf_wsched u_macro ([join $connections {, }]);"
puts $target "endmodule"
close $target

# Read the model, the wrapper and the mode's constraints as sign-off does
# The buffer library of the corner gives the ports' driving cell. The model's
# late library serves the late analysis and its early library the early one.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$::env(CORNER)_nldm_220122.lib.gz
foreach {side bound} {late -max early -min} {
  if {![file exists $::env(MODEL)_$side.lib]} {
    puts "FAIL no $::env(MODEL)_$side.lib"
    exit 1
  }
  read_liberty $bound $::env(MODEL)_$side.lib
}
read_verilog $wrapper
link_design pdaf_wsched_top
set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1

# Skip path groups that name nothing in the model
# The grant loop's registers exist only inside the block, and group_path stops
# the whole read on an empty list.
rename group_path block_group_path
proc group_path {args} {
  set from [lindex $args [expr {[lsearch -exact $args -from] + 1}]]
  if {[lsearch -exact $args -from] >= 0 && [llength $from] == 0} {
    puts "model: path group [lindex $args [expr {[lsearch -exact $args -name] + 1}]] names no object of the model, skipped"
    return
  }
  block_group_path {*}$args
}

source $::env(SDC)

# Propagate the clocks, so that the model's clock tree path counts
# With an ideal clock, OpenSTA takes the model's inner registers as clocked at
# the edge itself and moves every arc back by the block's insertion delay.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Report the ports
puts "model: $::env(MODE) $::env(CORNER), [llength [get_ports *]] ports, [llength [get_lib_pins -of_objects [get_lib_cells [file tail $::env(MODEL)]_late/pdaf_wsched]]] pins in each of its two libraries"
