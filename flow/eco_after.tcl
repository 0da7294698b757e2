# Slacks of the ECO stage's database on a fresh extraction

# The stage's make rule copies the ECO database to 5_route.odb and extracts
# it in a session of its own (flow/extract.tcl) before this one. The
# constraints are loaded as in flow/eco.tcl, and the lines are added to the
# stage's report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 1_synth.sdc
foreach name {ECO_REPORT FLOW_SDC SPEF_IN} {
  if {![info exists ::env($name)]} {
    utl::error FLW 967 "$name is not set"
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}
set values {}
foreach {corner kind} {slow max slow min fast max fast min} {
  lappend values [worst_slack -corner $corner -$kind]
}
lassign $values slow_setup slow_hold fast_setup fast_hold
# Worst edge at the clock pins of the registers, clock gates and banks of
# each clock, against the clock-path slew limit. The stage only reports it:
# the project's clock-tree check on the final database judges it.
set clock_lines {}
foreach clock [all_clocks] {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend clock_lines [format "eco: %s clock pins after, worst edge %.1f ps at %s" [get_name $clock] $worst $worst_pin]
}
# Worst edge at the inputs of the tree's buffers, inverters and gates
source [file join [file dirname [info script]] clock_tree_walk.tcl]
foreach clock [all_clocks] {
  set worst 0.0
  set worst_pin ""
  foreach port [get_property $clock sources] {
    foreach {name inputs} [clock_tree_nets [get_full_name $port]] {
      foreach pin $inputs {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  lappend clock_lines [format "eco: %s tree cell inputs after, worst edge %.1f ps at %s" [get_name $clock] $worst $worst_pin]
}
set report [open $::env(ECO_REPORT) a]
foreach line [list {*}$clock_lines \
  [format "%-7s setup SS %8.1f ps  FF %8.1f ps   hold SS %8.1f ps  FF %8.1f ps" \
    after $slow_setup $fast_setup $slow_hold $fast_hold] \
  "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations after, on the written database extracted again"] {
  puts $line
  puts $report $line
}
close $report
