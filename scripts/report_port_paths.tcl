# Port paths of the block or of its timing model

# Read the model when LIBERTY is set, else the routed database with its parasitics
if {[info exists ::env(LIBERTY)]} {
  source [file dirname [info script]]/read_model.tcl
  set source_name model
  set corner $::env(CORNER)
  set mode $::env(MODE)
} else {
  source [file dirname [info script]]/timing_session.tcl
  set source_name block
}

# Port groups by interface
set input_groups {
  ph_in {ph_valid ph_data* ph_row* ph_col*}
  dsc_in {dsc_valid dsc_data*}
  res_ready {res_ready}
  ring_in {ring_in_valid ring_in_data*}
  scan_in_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  scan_in_ring {scan_in[8]}
}
set output_groups {
  ph_ready {ph_ready}
  dsc_ready {dsc_ready}
  res_out {res_valid res_data*}
  ring_out {ring_out_valid ring_out_data*}
  scan_out_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan_out_ring {scan_out[8]}
}

# Worst path end of a set, by slack
proc worst_end {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Report times at the ports from the clock edge at the clock pin
# This takes the block's reference at the mean register arrival out of the
# comparison. An input gives the latest arrival that meets setup and the
# earliest that meets hold, an output its latest and earliest change.
foreach {direction groups} [list input $input_groups output $output_groups] {
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set path_ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
      } else {
        set path_ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
      }
      set path_end [worst_end $path_ends]
      if {$path_end eq ""} {
        puts [format "port %s %s %s %-14s %-5s none" $source_name $mode $corner $group $check]
        continue
      }
      set slack [get_property $path_end slack]
      set points [get_property $path_end points]
      if {$direction eq "input"} {
        set arrival [get_property [lindex $points 0] arrival]
        set time [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
      } else {
        set time [get_property [lindex $points end] arrival]
      }
      puts [format "port %s %s %s %-14s %-5s %8.1f slack %8.1f %s" $source_name $mode $corner $group $check \
        $time $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# Clock arrival at the port registers, in the block only
if {$source_name eq "block" && $mode eq "func"} {
  set registers {}
  foreach {group patterns} $input_groups {
    foreach path_end [find_timing_paths -from [get_ports $patterns] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
    }
  }
  foreach {group patterns} $output_groups {
    foreach path_end [find_timing_paths -to [get_ports $patterns] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if {![get_property $start is_port]} {
        dict set registers [get_full_name [get_cells -of_objects $start]] 1
      }
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
      puts "FAIL $clock_name reaches no port register"
      exit 1
    }
    puts [format "port_clock %s %s: %d port registers, late %.1f / %.1f / %.1f ps, early %.1f / %.1f / %.1f ps (min / mean / max)" \
      $clock_name $corner [llength $late] \
      [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
  }
}
