# Grant loop slack and Vt mix

source scripts/timing_session.tcl
set failed 0

# Worst slack of the group, and the cells on the worst setup path to each endpoint.
# Path objects die with the next search, so each is read before the next one starts.
set cells [dict create]
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_group grant_loop -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL grant_loop has no $label path at $corner"
    exit 1
  }
  set worst [get_property [lindex $paths 0] slack]
  set worst_slack($side) $worst
  set line [format "grant_loop %s slack at %s: %.1f ps over %d endpoints" $label $corner $worst [llength $paths]]
  if {$worst < 0} {
    puts "FAIL $line"
    set failed 1
  } else {
    puts "ok   $line"
  }
  if {$side ne "max"} {
    continue
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] [get_property $cell ref_name]
      }
    }
  }
}

# Vt flavours of those cells
# A master of no known flavour fails the check, since the share would leave it out.
set counts [dict create L 0 R 0 SL 0]
set unknown [dict create]
dict for {name master} $cells {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr unknown $master
  }
}
if {[dict size $unknown] > 0} {
  puts "FAIL grant_loop cells of no known Vt flavour at $corner: $unknown"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL grant_loop has no cells of a known Vt flavour at $corner"
  exit 1
}

# Print the summary line that the run records quote
puts [format "grant_loop at %s: setup %+.1f ps, hold %+.1f ps, SLVT %d of %d cells (%.1f%%), LVT %.1f%%, RVT %.1f%%" \
  $corner $worst_slack(max) $worst_slack(min) [dict get $counts SL] $total \
  [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]

# Show the worst setup path
report_checks -path_group grant_loop -path_delay max -format end -group_path_count 5
report_checks -path_group grant_loop -path_delay max -fields {fanout cap slew}

exit $failed
