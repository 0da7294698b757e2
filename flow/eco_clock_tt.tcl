# Clock leaves over the typical clock pin limit

# Sign-off holds every register clock pin to 60 ps at the typical corner,
# which the ECO stage's slow and fast session cannot read. On run 14 the
# gated leaf u_corr[0]/u_clock_gate/u_icg_leaf_19 gave 60.2 ps at TT (80.1 ps
# at SS, inside the SDC's 85 ps), and sign-off's clocks check failed. This
# session lists each leaf driver whose register clock pins see more than the
# limit less a margin at TT, for the stage to step to a faster flavour.
foreach name {LEAVES_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set ::env(CORNER) TT
set ::env(MODE) func
source [file join [file dirname [info script]] .. scripts timing_session.tcl]

set limit 60.0
set margin 3.0
set leaves [dict create]
set pins 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew <= $limit - $margin} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "FAIL [get_full_name $pin] at $slew ps has no single driver"
      exit 1
    }
    set leaf [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $slew} {
      dict set leaves $leaf $slew
    }
  }
}
if {$pins == 0} {
  puts "FAIL no register clock pins found"
  exit 1
}

# Write one leaf a line with the worst edge at its register pins
set out [open $::env(LEAVES_OUT) w]
dict for {leaf slew} $leaves {
  puts $out [format "%s %.1f" $leaf $slew]
}
close $out
puts [format "eco: %d leaf drivers over %.1f ps at TT on %d register clock pins" [dict size $leaves] [expr {$limit - $margin}] $pins]
