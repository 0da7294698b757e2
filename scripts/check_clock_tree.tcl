# Clock tree slew, skew and insertion delay

source scripts/timing_session.tcl
set failed 0

# Clock-path slew limit from the mode's SDC
set text [read [open constraints/$mode.sdc]]
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> slew_limit]} {
  puts "FAIL constraints/$mode.sdc sets no set_max_transition -clock_path"
  exit 1
}

# Walk each clock from its port through buffers, inverters and clock gates to the sinks
proc tree_pins {port_name} {
  set found {}
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set nets [get_nets [$port_net getName]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend found $pin
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend found $output
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $found
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]

  # Slew at every pin of the tree
  set pins [tree_pins [get_full_name [get_property $clock sources]]]
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  set line [format "%s %s %s: %d tree pins, worst slew %.1f ps at %s, limit %s ps" $clock_name $mode $corner \
    [llength $pins] $worst $worst_pin $slew_limit]
  if {[llength $over] > 0} {
    puts "FAIL $line, [llength $over] over: [lrange $over 0 4]"
    set failed 1
  } else {
    puts "ok   $line"
  }

  # Insertion delay and skew over the flops, in functional mode, where every gate passes the clock
  if {$mode ne "func" || !$::clock_tree_built} {
    continue
  }
  set arrivals {}
  set unreached {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF" || $arrival eq "INF"} {
      lappend unreached [get_full_name $pin]
    } elseif {[string match fakeram* $master]} {
      lappend macro_arrivals $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $unreached] > 0 || [llength $arrivals] == 0} {
    puts "FAIL $clock_name $corner: [llength $unreached] register clock pins get no clock arrival: [lrange $unreached 0 4]"
    set failed 1
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  # Hold skew to 5% of the period, the share that sign-off allows at the port registers
  set skew_limit [expr {0.05 * $period}]
  set line [format "%s %s: insertion %.1f / %.1f / %.1f ps (min / mean / max) over %d flops, skew %.1f ps, limit %.1f ps" \
    $clock_name $corner $earliest $mean $latest [llength $arrivals] $skew $skew_limit]
  if {[llength $macro_arrivals] > 0} {
    append line [format ", SRAM clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if {$skew > $skew_limit} {
    puts "FAIL $line"
    set failed 1
  } else {
    puts "ok   $line"
  }
}

exit $failed
