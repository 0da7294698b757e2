# Slack table for comparing constraints

# Give a slack in ps, or none where nothing constrains the pin
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

set rows {}

# Collect the setup and hold slack of every endpoint and every port
set endpoints [sta::endpoints]
foreach pin $endpoints {
  set name [get_full_name $pin]
  lappend rows [list endpoint $name setup [slack_text [get_property $pin slack_max]]]
  lappend rows [list endpoint $name hold [slack_text [get_property $pin slack_min]]]
}
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  lappend rows [list port $name setup [slack_text [get_property $port slack_max]]]
  lappend rows [list port $name hold [slack_text [get_property $port slack_min]]]
}

# Collect the worst slack of every path group
set groups 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -path_group [list $group] -group_path_count 1 -path_delay $side] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst none
    }
    lappend rows [list group $group $check [slack_text $worst]]
  }
  incr groups
}

# Write the table, sorted so that two tables compare line by line
set table [open $::env(SLACKS) w]
foreach row [lsort $rows] {
  puts $table [join $row \t]
}
close $table
puts "slacks: [llength $endpoints] endpoints, [llength $ports] ports, $groups path groups to $::env(SLACKS)"
