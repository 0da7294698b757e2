# Two slack tables compared row by row

if {$argc != 4} {
  puts "usage: tclsh compare_slacks.tcl LABEL BLOCK_TABLE HANDOFF_TABLE TOLERANCE_PS"
  exit 1
}
lassign $argv label block_name handoff_name tolerance

# Read a table of kind, name, check and slack
proc read_table {file_name} {
  if {![file exists $file_name] || [file size $file_name] == 0} {
    puts "FAIL $file_name is missing or empty"
    exit 1
  }
  set table {}
  set source [open $file_name]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {endpoint port group}} {
      puts "FAIL unreadable line in $file_name: $line"
      exit 1
    }
    lassign $fields kind name check slack
    if {$slack ne "none" && ![string is double -strict $slack]} {
      puts "FAIL unreadable slack in $file_name: $line"
      exit 1
    }
    dict set table [list $kind $name $check] $slack
  }
  close $source
  return $table
}
set block [read_table $block_name]
set handoff [read_table $handoff_name]

# Look up a row, which counts as unconstrained where the tool does not list the pin
proc slack_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return none
}

# Compare every row of either table
set compared {endpoint 0 port 0 group 0}
set worst 0.0
set worst_key ""
set differences {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $handoff]]] {
  set before [slack_of $block $key]
  set after [slack_of $handoff $key]
  if {$before eq "none" && $after eq "none"} {
    continue
  }
  if {$before eq "none" || $after eq "none"} {
    lappend differences [list $key $before $after]
    continue
  }
  dict incr compared [lindex $key 0]
  set difference [expr {abs($after - $before)}]
  if {$difference > $worst} {
    set worst $difference
    set worst_key $key
  }
  if {$difference > $tolerance} {
    lappend differences [list $key $before $after]
  }
}

# Show the path groups side by side
foreach key [lsort [dict keys $block]] {
  if {[lindex $key 0] eq "group"} {
    lassign $key kind name check
    puts [format "compare: %-10s %-14s %-6s block %12s  hand-off %12s" $label $name $check \
      [dict get $block $key] [slack_of $handoff $key]]
  }
}
puts [format "compare: %s: %d endpoint, %d port and %d group slacks, largest difference %.4f ps (%s)" $label \
  [dict get $compared endpoint] [dict get $compared port] [dict get $compared group] $worst [join $worst_key " "]]

set failed 0
if {[llength $differences]} {
  foreach row [lrange $differences 0 9] {
    lassign $row key before after
    puts "FAIL $label: [join $key " "], block $before, hand-off $after (ps)"
  }
  puts "FAIL $label: [llength $differences] slacks differ by more than $tolerance ps"
  set failed 1
}
if {[dict get $compared endpoint] == 0 || [dict get $compared port] == 0 || [dict get $compared group] == 0} {
  puts "FAIL $label: a kind of slack has no row to compare"
  set failed 1
}
exit $failed
