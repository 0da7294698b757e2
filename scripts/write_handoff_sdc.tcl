# Hand-off constraints of one mode and corner

foreach name {DESIGN_ODB CORNER MODE SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![info exists ::env(VIEWS_DIR)] && ![info exists ::env(SLACKS)]} {
  puts "FAIL set VIEWS_DIR for the constraints, SLACKS for the slack table, or both"
  exit 1
}
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)
set root [file normalize [file join [file dirname [info script]] ..]]
set source_name constraints/$mode.sdc

# Read the corner's libraries
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(DESIGN_ODB)

# Read the parasitics ahead of the constraints as well
# Sign-off does the same, and at_mean_arrival picks its reference register on
# the clock arrivals that it finds, so the pick depends on this order.
read_spef $spef

# Constrain as sign-off does
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/$source_name
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, since the timer keeps reduced nets made before a set_load
read_spef $spef
puts "handoff: $::env(DESIGN_ODB), corner $corner, mode $mode, constraints read as in sign-off"

# Time the design, which also finds the clock arrivals measured below
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Record the block's own slacks
if {[info exists ::env(SLACKS)]} {
  source $root/scripts/report_slacks.tcl
}
if {![info exists ::env(VIEWS_DIR)]} {
  exit 0
}

# Find the reference pin of every port delay
# The timer's own copy of the constraints names the pin behind each -reference_pin.
set scratch [file join $::env(VIEWS_DIR) handoff_${mode}_$corner.tmp]
write_sdc -no_timestamp -digits 6 $scratch
set written [open $scratch]
set references {}
while {[gets $written line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    puts "FAIL a port delay without a clock: $line"
    exit 1
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $clock $pin 1
  }
}
close $written
file delete $scratch
if {[dict size $references] == 0} {
  puts "FAIL no port delay of $source_name has a reference pin"
  exit 1
}

# Measure the late and early clock arrival at each reference pin
proc reference_arrival {clock pin side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    }
  }
  $paths finish
  set times [lsort -unique -real $times]
  if {[llength $times] != 1} {
    puts "FAIL $pin has [llength $times] $side arrivals of $clock ($times), expected one"
    exit 1
  }
  return [lindex $times 0]
}

set arrival {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    puts "FAIL the port delays on $clock name [dict size $pins] reference pins: [dict keys $pins]"
    exit 1
  }
  set pin [lindex [dict keys $pins] 0]
  foreach side {max min} {
    dict set arrival $clock $side [reference_arrival $clock $pin $side]
  }
  dict set arrival $clock pin $pin
  puts [format "handoff: %-8s reference %s, late %.4f ps, early %.4f ps" $clock $pin \
    [dict get $arrival $clock max] [dict get $arrival $clock min]]
}

# Split the source into its comments, blank lines and whole commands
set source_file [open $root/$source_name]
set lines [split [read -nonewline $source_file] "\n"]
close $source_file
set items {}
set command ""
foreach line $lines {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend items [list [expr {[string trim $line] eq "" ? "blank" : "comment"}] $line]
    continue
  }
  append command $line "\n"
  if {[info complete $command]} {
    lappend items [list command [string trimright $command "\n"]]
    set command ""
  }
}
if {$command ne ""} {
  puts "FAIL $source_name ends inside a command"
  exit 1
}

# Decide the mode conditions as sign-off would
set judge [interp create -safe]
$judge eval [list set ::SIGNOFF_MODE $mode]

# Rewrite the commands with the reference registers taken out
set clock_words {}
set output {}
set resolved 0
foreach item $items {
  lassign $item kind text
  if {$kind ne "command"} {
    lappend output $text
    continue
  }

  # Drop sdc.tcl and keep the clock behind each of its results
  if {$text eq "source /opt/signoff/sdc.tcl"} {
    lappend output "# Each port delay below counts from the clock edge at the port, with the clock arrival at the"
    lappend output "# reference register at this corner taken in: added at an input and taken off at an output,"
    lappend output "# late for -max and early for -min."
    dict for {clock values} $arrival {
      lappend output [format "#   %-8s %s, late %.4f ps, early %.4f ps" $clock [dict get $values pin] \
        [dict get $values max] [dict get $values min]]
    }
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
    if {![dict exists $arrival $clock]} {
      puts "FAIL $source_name asks for the mean arrival of $clock, which no port delay refers to"
      exit 1
    }
    dict set clock_words $variable $clock
    continue
  }

  # Keep or drop a block that depends on the mode variable
  if {[regexp {^if\s} $text]} {
    if {[catch {llength $text} count] || $count != 3} {
      puts "FAIL $source_name: only 'if {condition} {body}' can be resolved:\n$text"
      exit 1
    }
    lassign $text keyword condition body
    if {[catch {$judge eval [list expr $condition]} holds]} {
      puts "FAIL $source_name: the condition {$condition} can't be decided: $holds"
      exit 1
    }
    if {$holds} {
      foreach line [split [string trim $body "\n"] "\n"] {
        lappend output [regsub {^  } $line ""]
      }
    } else {
      # Drop the comment that explains the block too
      while {[llength $output] && [string match "#*" [string trimleft [lindex $output end]]]} {
        set output [lrange $output 0 end-1]
      }
    }
    continue
  }

  # Turn a budget from the reference register into a delay from the clock edge
  if {[regexp {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> name direction variable rest]} {
    if {![dict exists $clock_words $variable]} {
      puts "FAIL $source_name: \$$variable is no result of at_mean_arrival:\n$text"
      exit 1
    }
    set clock [dict get $clock_words $variable]
    set found [regexp -all -indices {(?:^|\s)-(max|min)\s+(\S+)} $rest match side_range value_range]
    if {$found != 1} {
      puts "FAIL $source_name: a port delay needs exactly one -max or -min:\n$text"
      exit 1
    }
    set side [string range $rest {*}$side_range]
    set value [string range $rest {*}$value_range]
    if {![string is double -strict $value]} {
      puts "FAIL $source_name: the port delay $value is no number:\n$text"
      exit 1
    }
    set before [string range $rest 0 [expr {[lindex $side_range 0] - 2}]]
    set after [string range $rest [expr {[lindex $value_range 1] + 1}] end]
    set offset [dict get $arrival $clock $side]
    set delay [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    set words [list $name -clock $clock {*}[string trim $before] -$side [format %.4f $delay]]
    lappend output "[join $words " "]$after"
    incr resolved
    continue
  }
  lappend output $text
}
interp delete $judge

# Close up the blank lines that a dropped block leaves
set kept {}
foreach line $output {
  if {[string trim $line] eq "" && ([llength $kept] == 0 || [string trim [lindex $kept end]] eq "")} {
    continue
  }
  lappend kept $line
}
set output $kept

# Add what sign-off sets beside the constraints
while {[llength $output] && [string trim [lindex $output end]] eq ""} {
  set output [lrange $output 0 end-1]
}
lappend output "" "# Sign-off analysis"
lappend output "# The delays above hold only with the extracted clock tree and on-chip variation."
lappend output "set_propagated_clock \[all_clocks\]"
lappend output "set_operating_conditions -analysis_type on_chip_variation"

# Refuse anything that still needs sdc.tcl or the mode variable
set text [join $output "\n"]
foreach word {at_mean_arrival mean_clock_arrival reference_pin /opt/signoff SIGNOFF_MODE clock_tree_built} {
  if {[string first $word $text] >= 0} {
    puts "FAIL the hand-off constraints still mention $word"
    exit 1
  }
}
foreach variable [dict keys $clock_words] {
  if {[regexp "\\\$$variable\\M" $text]} {
    puts "FAIL the hand-off constraints still use \$$variable"
    exit 1
  }
}
if {$resolved == 0} {
  puts "FAIL no port delay of $source_name was resolved"
  exit 1
}

# Write the file under a title that says where it comes from
if {![string match "#*" [lindex $output 0]]} {
  puts "FAIL $source_name does not begin with its title"
  exit 1
}
set output [lrange $output 1 end]
while {[llength $output] && [string trim [lindex $output 0]] eq ""} {
  set output [lrange $output 1 end]
}
set suffix [dict get {SS slow TT typical FF fast} $corner]
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set target_name [file join $::env(VIEWS_DIR) pdaf_wsched_${mode}_$suffix.sdc]
set target [open $target_name w]
puts $target "# pdaf_wsched hand-off constraints, $title, $suffix corner ($corner)"
puts $target "# Generated by scripts/write_handoff_sdc.tcl from $source_name, with the clock arrivals of"
puts $target "# $::env(DESIGN_ODB) and $spef."
puts $target "# Edit the source and run make views again instead of editing this file."
puts $target ""
puts $target [join $output "\n"]
close $target
puts "handoff: wrote $target_name, $resolved port delays resolved"
