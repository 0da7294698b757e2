# ECO on the routed database

# Load with the synthesis constraints, which carry no reference pins. Read
# over the routed stage's constraints, the post-tree input delays replaced
# their own reference-pin delays, and OpenSTA crashed at random in the next
# timing update (ORD-2018, at 4 threads on run 7).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 1_synth.sdc

foreach name {ECO_OUT ECO_REPORT FLOW_SDC} {
  if {![info exists ::env($name)]} {
    utl::error FLW 960 "$name is not set"
  }
}
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set started [clock seconds]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}
proc progress {line} {
  say [format "eco: %-64s %6.1f min" $line [expr {([clock seconds] - $::started) / 60.0}]]
}

# Constraints as after the tree, propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Give every corner the parasitics that flow/extract.tcl wrote in a session
# of its own. ECO_TRIAL=1 tries the stage on a globally routed database:
# parasitics then come from the global routes, and the stage stops before
# detailed routing, writing nothing but its report.
set ::trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "1"}]
proc read_parasitics {spef} {
  if {$::trial} {
    estimate_parasitics -global_routing
    return
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
proc slacks {label} {
  set values {}
  foreach {corner kind} {slow max slow min fast max fast min} {
    lappend values [worst_slack -corner $corner -$kind]
  }
  lassign $values slow_setup slow_hold fast_setup fast_hold
  say [format "%-7s setup SS %8.1f ps  FF %8.1f ps   hold SS %8.1f ps  FF %8.1f ps" \
    $label $slow_setup $fast_setup $slow_hold $fast_hold]
  return $values
}

read_parasitics $::env(RESULTS_DIR)/eco_before.spef
lassign [slacks before] slow_setup slow_hold fast_setup fast_hold
progress "parasitics read, slacks before"
# ECO_REPORT_ONLY=1 reports the slacks and hands the routed database on
# unchanged, so that a run can reach the final stage without the repair.
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY) eq "1"} {
  say "eco: report only (ECO_REPORT_ONLY=1), database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(ECO_OUT)
  close $report
  exit
}
set worst_setup [expr {min($slow_setup, $fast_setup)}]
set worst_hold [expr {min($slow_hold, $fast_hold)}]
# The fanout count is left out: with no fanout limit in the libraries or the
# constraints, sta::max_fanout_violation_count crashed (run 9).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
say "eco: $electrical slew and capacitance violations"

# Clock skew over the registers and clock slew at the clock ports' loads
# The project's clock-tree check holds each clock's skew over its flops
# (clock gates and SRAMs left out) to 5% of the period, and every clock tree
# pin to the SDC's clock-path slew limit, at SS, TT and FF; this stage reads
# the slow and fast corners. Its repairs aim 3 ps inside each limit.
set clock_margin 3.0
set sdc_file [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> clock_slew_limit]} {
  utl::error FLW 962 "$::env(FLOW_SDC) sets no set_max_transition -clock_path"
}
# Each clock's flop clock pins with their leaf drivers
set clock_leaves [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf NULL
    if {[llength $driver] == 1} {
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    lappend pins $pin $leaf
  }
  dict set clock_leaves [get_name $clock] $pins
}
proc clock_skew {clock_name} {
  set first ""
  set last ""
  set total 0.0
  set count 0
  foreach {pin leaf} [dict get $::clock_leaves $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    if {$first eq "" || $arrival < [lindex $first 0]} {
      set first [list $arrival $leaf]
    }
    if {$last eq "" || $arrival > [lindex $last 0]} {
      set last [list $arrival $leaf]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [list [lindex $first 0] [expr {$total / max(1, $count)}] [lindex $last 0] [lindex $first 1] [lindex $last 1]]
}
proc port_loads {port_name} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}
proc slow_clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set worst 0.0
      foreach pin [port_loads [get_full_name $port]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $::clock_slew_limit - $::clock_margin} {
        lappend ports [list [get_full_name $port] $worst]
      }
    }
  }
  return $ports
}
# Leaf drivers whose loads see a slow edge
# On run 13's final database, clk_leaf_115, a BUFx2 in the slower flavour
# that the tree's balance had sized down for delay on the placement
# estimate, drove seven registers spread over 24 um at 90.2 ps at SS
# against the 85 ps limit.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc leaf_slew {leaf} {
  set worst 0.0
  set output [output_pin $leaf]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $worst
  }
  set pins [list "[$leaf getName]/[[$output getMTerm] getName]"]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach name $pins {
    set worst [expr {max($worst, [get_property [sta::find_pin $name] slew_max])}]
  }
  return $worst
}
proc slow_leaves {} {
  set leaves [dict create]
  dict for {clock_name pins} $::clock_leaves {
    foreach {pin leaf} $pins {
      if {$leaf ne "NULL"} {
        dict set leaves [$leaf getName] $leaf
      }
    }
  }
  set slow {}
  dict for {name leaf} $leaves {
    set slew [leaf_slew $leaf]
    if {$slew > $::clock_slew_limit - $::clock_margin} {
      lappend slow [list $leaf $slew]
    }
  }
  return $slow
}
# Leaf drivers over sign-off's typical clock pin limit, listed by
# flow/eco_clock_tt.tcl in a session of its own
set tt_leaves {}
if {[info exists ::env(ECO_TT_LEAVES)]} {
  set tt_file [open $::env(ECO_TT_LEAVES)]
  foreach line [split [string trim [read $tt_file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    # Database names keep their escaped brackets, so no list parsing
    if {![regexp {^(.+) (\S+)$} $line -> name slew]} {
      utl::error FLW 968 "unreadable line in $::env(ECO_TT_LEAVES): $line"
    }
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![string is double -strict $slew]} {
      utl::error FLW 968 "unreadable line in $::env(ECO_TT_LEAVES): $line"
    }
    lappend tt_leaves [list $leaf $slew]
  }
  close $tt_file
}
set clock_flaws 0
foreach entry $tt_leaves {
  say [format "eco: clock leaf %s (%s) drives register clock pins at %.1f ps at TT" [[lindex $entry 0] getName] \
    [[[lindex $entry 0] getMaster] getName] [lindex $entry 1]]
  incr clock_flaws
}
foreach entry [slow_leaves] {
  say [format "eco: clock leaf %s (%s) drives loads at %.1f ps, limit %s ps" [[lindex $entry 0] getName] \
    [[[lindex $entry 0] getMaster] getName] [lindex $entry 1] $clock_slew_limit]
  incr clock_flaws
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [clock_skew $clock_name] first mean last
  set limit [expr {0.05 * [get_property $clock period]}]
  say [format "eco: %s registers at SS %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, limit %.1f ps" \
    $clock_name $first $last $mean [expr {$last - $first}] $limit]
  if {$last - $first > $limit - $clock_margin} {
    incr clock_flaws
  }
}
foreach entry [slow_clock_ports] {
  say [format "eco: clock port %s drives loads at %.1f ps, limit %s ps" {*}$entry $clock_slew_limit]
  incr clock_flaws
}

# Tree nets whose buffer, inverter or gate inputs see a slow edge
# On run 15's routed database the tree builder's ring_clk buffer
# clkbuf_2_0__f_ring_clk_trunk_8_out, a BUFx8 near the east edge, also drove
# the leaf buffers clkbuf_leaf_38 and clkbuf_leaf_39 61 and 119 um to its
# west, whose inputs saw 112.1 and 125.3 ps at SS against the 85 ps limit.
# The leaf steps above read only the loads of the leaf drivers. The walk is
# the project's clock-tree check's: from each clock port's database net,
# through every buffer, inverter and clock gate, by net name
# (flow/clock_tree_walk.tcl). The port's own net is left to the port buffer
# above.
source [file join [file dirname [info script]] clock_tree_walk.tcl]
proc slow_tree_nets {} {
  set slow {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set walked [clock_tree_nets [get_full_name $port]]
      foreach {name inputs} [lrange $walked 2 end] {
        set late {}
        foreach pin $inputs {
          set slew [get_property $pin slew_max]
          if {$slew > $::clock_slew_limit - $::clock_margin} {
            lappend late [list [get_full_name $pin] $slew]
          }
        }
        if {[llength $late] > 0} {
          lappend slow [list $name $late]
        }
      }
      say [format "eco: clock %s tree walked over %d nets" [get_name $clock] [expr {[llength $walked] / 2}]]
    }
  }
  return $slow
}
set tree_nets [slow_tree_nets]
foreach entry $tree_nets {
  lassign $entry net_name late
  foreach load $late {
    say [format "eco: clock tree net %s reaches %s at %.1f ps, limit %s ps" $net_name {*}$load $clock_slew_limit]
  }
  incr clock_flaws
}
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0 && $clock_flaws == 0} {
  say "eco: no violation at either corner, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(ECO_OUT)
  close $report
  exit
}

# Each net's pins and each instance's place before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_place [dict create]
set before_master [dict create]
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [$inst getLocation]
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# Buffer every clock port whose loads see a slow edge
# Run 9's ring clock reached placement's wire buffer 74 um from its pin at
# 94.5 ps at SS, behind the BUFx2 drive that the SDC gives every input. A
# buffer at the pin carries the edge over the wire.
foreach entry [slow_clock_ports] {
  set port_name [lindex $entry 0]
  set bterm [$block findBTerm $port_name]
  set pin_box [$bterm getBBox]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) / 1000.0}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) / 1000.0}]
  set loads [port_loads $port_name]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name eco_clock_port_buffer -net_name eco_clock_port_net
  say [format "eco: clock port %s buffered by a BUFx12f at (%.1f, %.1f) um" $port_name $x $y]
}

# Put the slow loads of each such tree net behind a buffer of their own,
# half way from the net's driver to the loads' centre, so that neither wire
# is longer than half the old one
proc pin_centre {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 969 "no instance for $name"
  }
  set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set tree_buffers 0
foreach entry $tree_nets {
  lassign $entry net_name late
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 969 "clock tree net $net_name has [llength $driver] drivers"
  }
  lassign [pin_centre [get_full_name $driver]] driver_x driver_y
  set pins {}
  set x 0.0
  set y 0.0
  foreach load $late {
    lassign [pin_centre [lindex $load 0]] load_x load_y
    set x [expr {$x + $load_x / [llength $late]}]
    set y [expr {$y + $load_y / [llength $late]}]
    lappend pins [sta::find_pin [lindex $load 0]]
  }
  set x [expr {($x + $driver_x) / 2}]
  set y [expr {($y + $driver_y) / 2}]
  incr tree_buffers
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_tree_buffer_$tree_buffers -net_name eco_clock_tree_net_$tree_buffers
  say [format "eco: clock tree net %s: %d slow loads behind a BUFx12f at (%.1f, %.1f) um, driver at (%.1f, %.1f) um" \
    $net_name [llength $late] $x $y $driver_x $driver_y]
}

# Bring each clock's skew within its limit by the threshold flavour of the
# leaf drivers
# On run 9's final database, one leaf driver of six flops, a BUFx2 at the
# low end of its size ladder 2 um from its branch buffer, reached its flops
# 12 ps before any other and set clk's skew at SS to 61.6 ps against 58.8 ps.
# The flavours of a cell share their pins and outline (the libraries'
# abstracts differ only in the threshold implant layer), so a swap changes
# no wire. Step the earliest leaf to a slower flavour, or the latest to a
# faster one, whichever end lies farther from the mean, one step at a time.
set flavours {R L SL}
proc flavour_step {inst step} {
  if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return 0
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Step each slow leaf driver to a faster flavour until its loads' edge is
# 3 ps inside the limit. The skew balance below never slows such a leaf
# again.
set sharpened [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set slow [slow_leaves]
  if {[llength $slow] == 0} {
    break
  }
  foreach entry $slow {
    lassign $entry leaf slew
    dict set sharpened [$leaf getName] 1
    if {[flavour_step $leaf 1]} {
      say [format "eco: clock leaf %s to %s (loads at %.1f ps)" [$leaf getName] [[$leaf getMaster] getName] $slew]
    } else {
      say [format "eco: clock leaf %s (%s) has no faster flavour, loads at %.1f ps" [$leaf getName] \
        [[$leaf getMaster] getName] $slew]
    }
  }
}
foreach entry [slow_leaves] {
  say [format "eco: clock leaf %s still drives loads at %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}

# Step each leaf over the typical limit once, unless the slow corner's
# step above has already taken it to a faster flavour
foreach entry $tt_leaves {
  lassign $entry leaf slew
  if {[dict exists $sharpened [$leaf getName]]} {
    continue
  }
  dict set sharpened [$leaf getName] 1
  if {[flavour_step $leaf 1]} {
    say [format "eco: clock leaf %s to %s (register clock pins at %.1f ps at TT)" [$leaf getName] \
      [[$leaf getMaster] getName] $slew]
  } else {
    say [format "eco: clock leaf %s (%s) has no faster flavour, %.1f ps at TT" [$leaf getName] \
      [[$leaf getMaster] getName] $slew]
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit [expr {0.05 * [get_property $clock period] - $clock_margin}]
  set swaps 0
  set stuck [dict create]
  foreach name [dict keys $sharpened] {
    dict set stuck $name,1 1
  }
  for {set step 1} {$step <= 40} {incr step} {
    lassign [clock_skew $clock_name] first mean last first_leaf last_leaf
    if {$last - $first <= $limit} {
      break
    }
    set ends [expr {$mean - $first >= $last - $mean ? [list $first_leaf 1 $last_leaf -1] : [list $last_leaf -1 $first_leaf 1]}]
    set moved 0
    foreach {leaf direction} $ends {
      # A leaf is never stepped back the way it came, so none swings
      if {$leaf eq "NULL" || [dict exists $stuck [$leaf getName],$direction]} {
        continue
      }
      dict set stuck [$leaf getName],[expr {-$direction}] 1
      # direction 1 slows the earliest leaf (a step towards R), -1 speeds
      # the latest one (a step towards SL)
      if {[flavour_step $leaf [expr {-$direction}]]} {
        say [format "eco: %s leaf %s to %s (registers %.1f to %.1f ps)" $clock_name [$leaf getName] \
          [[$leaf getMaster] getName] $first $last]
        set moved 1
        incr swaps
        break
      }
      dict set stuck [$leaf getName],$direction 1
    }
    if {!$moved} {
      break
    }
  }
  lassign [clock_skew $clock_name] first mean last
  say [format "eco: %s skew %.1f ps at SS after %d leaf flavour swaps" $clock_name [expr {$last - $first}] $swaps]
}

# Repair slew and load, then setup, then hold at both corners
# Hold is repaired to 3 ps here, not to the flow's margin. Run 8's
# extraction in this stage read FF hold within 0.02 ps of sign-off's, and
# only the rerouted nets change after it.
# The flow's cell restrictions hold only where a script sets them.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5

# Split the signal nets whose loads still see a slow edge when extracted
# repair_design judges slew on its own wire estimate. On run 9 it found 2
# slew violations, while the extraction had 18 more on one 64-load scan
# enable net of clock gate copies (348 ps against 320 ps). Each group of up
# to eight loads gets a buffer at its centre.
proc load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
set slew_report $::env(RESULTS_DIR)/eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set slow_nets [dict create]
set report_file [open $slew_report]
foreach line [split [read $report_file] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set name [string map {[ \\[ ] \\]} $pin_name]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
      || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
}
close $report_file
set split_buffers 0
dict for {net_name net} $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  foreach group [load_groups $loads] {
    if {[llength $group] < 2} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / 1000.0}]
    set pins {}
    foreach load $group {
      set pin [sta::find_pin [lindex $load 0]]
      if {$pin eq "NULL"} {
        utl::error FLW 961 "no timing pin for [lindex $load 0]"
      }
      lappend pins $pin
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -location [list $x $y] -buffer_name eco_slew_buffer -net_name eco_slew_net
    incr split_buffers
  }
}
say "eco: [dict size $slow_nets] signal nets over the slew limit when extracted, split by $split_buffers buffers"
if {$worst_setup < 0} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin 3
progress "repair done"

# Legalise only the new and resized cells: lock every unchanged one
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins changed or whose cells moved
set dirty [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
# A change of threshold flavour alone keeps a cell's pins, and its nets
# keep their wires
proc family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}
set added 0
set moved 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_place $name]} {
    incr added
    set changed 1
  } elseif {[dict get $before_place $name] ne [$inst getLocation] ||
            [family [dict get $before_master $name]] ne [family [[$inst getMaster] getName]]} {
    incr moved
    set changed 1
  } else {
    set changed 0
  }
  if {$changed} {
    dict set changed_insts $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set masters [dict create]
dict for {name inst} $changed_insts {
  dict incr masters [[$inst getMaster] getName]
}
say "eco: $added new cells, $moved moved or resized, [dict size $dirty] nets to reroute"
say "eco: masters of the new and moved cells: $masters"

# Set aside the guides of every net that keeps its wire
source [file join [file dirname [info script]] eco_hold.tcl]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set kept_guides [$net getName] [save_guides $net]
  }
}
progress "wires of changed nets destroyed, other guides saved"

# Route globally the nets without wires
# Global routing on a routed database routes only the nets without wires and
# counts the others' wires against its capacity. Its incremental mode is not
# used: it destroys the wire of every net that its callbacks marked, whether
# or not the net's pins moved, and without -allow_congestion the wires of
# every net through an overflowed gcell.
global_route -allow_congestion -verbose
if {$::trial} {
  say "eco: trial on a globally routed database, stopped before detailed routing"
  slacks trial
  close $report
  exit
}
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unwired
  }
}
progress "global routing done, $unwired nets without wires"

# Reroute also the nets that cross a new or moved cell low
# The held nets below cannot move, so one that runs over a new cell on M1 or
# M2, or drops a via there, cannot make room for the cell's pins. On run 7,
# most markers of the first pass lay between a changed and a held net, and
# 45 stayed from the fourth pass on, 31 of them M2 shorts.
set bucket 1000
set cell_boxes [dict create]
dict for {name inst} $changed_insts {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
      dict lappend cell_boxes $x,$y $cell
    }
  }
}
proc crosses_cells {net} {
  $::paths begin [$net getWire]
  while {[$::paths getNextPath $::path]} {
    while {[$::paths getNextShape $::element]} {
      set shape [odb::dbWirePathShape_shape_get $::element]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] > 2} {
          continue
        }
      } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set x [expr {$x1 / $::bucket}]} {$x <= $x2 / $::bucket} {incr x} {
        for {set y [expr {$y1 / $::bucket}]} {$y <= $y2 / $::bucket} {incr y} {
          if {![dict exists $::cell_boxes $x,$y]} {
            continue
          }
          foreach cell [dict get $::cell_boxes $x,$y] {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}
set crossing 0
set crossing_names {}
foreach name [dict keys $kept_guides] {
  set net [$block findNet $name]
  if {[crosses_cells $net]} {
    odb::dbWire_destroy [$net getWire]
    dict unset kept_guides $name
    lappend crossing_names $name
    incr crossing
  }
}
say "eco: $crossing more nets cross the new and moved cells on M1 or M2, rerouted too"

# A clock net that is routed again can come back slower. On run 13 the net
# of clk_leaf_115 crossed a new hold buffer and was routed again, and the
# edge at its loads went from 88.2 to 93.3 ps at SS against the 85 ps
# limit. The driver of each clock net that is routed again steps to a
# faster flavour while its loads' edge, on the parasitics before the edit,
# lies within 10 ps of the limit. The swap keeps the cell's pins.
set reroute_margin 10.0
foreach name [concat [dict keys $dirty] $crossing_names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set slew [leaf_slew $driver]
  say [format "eco: clock net %s is routed again, its loads at %.1f ps" $name $slew]
  while {$slew > $clock_slew_limit - $reroute_margin} {
    if {![flavour_step $driver 1]} {
      say [format "eco: clock driver %s (%s) has no faster flavour" [$driver getName] [[$driver getMaster] getName]]
      break
    }
    set slew [leaf_slew $driver]
    say [format "eco: clock driver %s to %s, its loads at %.1f ps" [$driver getName] [[$driver getMaster] getName] $slew]
  }
}

# Hold every other routed net as special wiring (see flow/eco_hold.tcl)
foreach name [dict keys $kept_guides] {
  set net [$block findNet $name]
  lappend held $net [hold_net $net]
}
progress "[expr {[llength $held] / 2}] routed nets held as special wiring"

# Give new and moved cells the pin access of a placed twin
# Pin access took 8 minutes at 4 threads even with the held nets' pins left
# out (24 with them, run 7), and every unchanged pin keeps its access points
# in the database. The router gives cells of one master and orientation the
# same access wherever their origins lie at the same offsets to the
# preferred tracks of the lowest layers, so a twin's access serves exactly.
set track_steps {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getRoutingLevel] > 3} {
    continue
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend track_steps x [lindex [$grid getGridPatternX $i] 2]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend track_steps y [lindex [$grid getGridPatternY $i] 2]
    }
  }
}
proc access_class {inst} {
  lassign [$inst getLocation] x y
  set class "[[$inst getMaster] getName] [$inst getOrient]"
  foreach {axis step} $::track_steps {
    lappend class [expr {($axis eq "x" ? $x : $y) % $step}]
  }
  return $class
}
set twins [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $changed_insts [$inst getName]] && [[$inst getMaster] isCore]} {
    set class [access_class $inst]
    if {![dict exists $twins $class]} {
      dict set twins $class $inst
    }
  }
}
set without_twin 0
dict for {name inst} $changed_insts {
  set class [access_class $inst]
  if {![dict exists $twins $class]} {
    incr without_twin
    continue
  }
  set twin [dict get $twins $class]
  $inst setPinAccessIdx [$twin getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
}
set access_args {}
if {$without_twin == 0} {
  lappend access_args -no_pin_access
  say "eco: [dict size $changed_insts] new or moved cells took the pin access of a placed twin"
} else {
  say "eco: $without_twin new or moved cells have no placed twin, pin access computed again"
}

# Route the changed nets
set end_iteration 20
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
set_debug_level DRT workers 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $end_iteration -verbose 1 {*}$access_args
set markers [detailed_route_num_drvs]
progress "detailed routing done, $markers router markers"

# Check the rerouted nets' ground in a child session
source [file join [file dirname [info script]] eco_check.tcl]

# Route again the nets at every marker, with every other net held
# Each round checks the ground of the nets that the round before rerouted,
# and routes again the nets named at the router's markers and at the
# checker's markers on a rerouted net (both nets of a pair, since a held
# wire cannot move), for up to three rounds. Run 7 had four end-of-line
# markers between a new wire and a held one from the router's pass 6 on.
# The router cannot route twice in one session: on run 9's routed database
# this stage's second detailed_route stopped in its first pass with
# DRT-0053 (updateGCWorker cannot find frNet in DRWorker). So this session
# writes its database once the first routing is done, and every later step
# runs in a child session on a written copy: each round's routing
# (flow/eco_reroute.tcl), and the antenna check, row fill and supply
# connection at the end (flow/eco_finish.tcl).
set rerouted_names [dict keys $dirty]
foreach name [dict keys $before_pins] {
  if {![dict exists $kept_guides $name]} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend rerouted_names $name
    }
  }
}
set rerouted_names [lsort -unique $rerouted_names]
release_held
set round_db $::env(RESULTS_DIR)/eco_round_0.odb
write_db $round_db
progress "held nets released, first routing written"
set router_report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set round 1} {1} {incr round} {
  set router_nets {}
  if {$markers > 0} {
    set router_nets [lsort -unique [join [lmap marker [read_markers $router_report] {lindex $marker 3}]]]
  }
  set checked [check_rerouted $rerouted_names $round $round_db]
  set check_nets [lsort -unique [join [lmap marker $checked {lindex $marker 3}]]]
  set check_markers [llength $checked]
  progress "round $round: rerouted nets checked"
  # The rounds change no net, so this session still knows every name
  set marked {}
  foreach name [lsort -unique [concat $router_nets $check_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend marked $name
    }
  }
  if {[llength $marked] == 0 || $round > 3} {
    break
  }
  say "eco: marker round $round, [llength $marked] nets rerouted ([llength $router_nets] at router markers, [llength $check_nets] at checker markers)"
  set next_db $::env(RESULTS_DIR)/eco_round_$round.odb
  set markers [run_child $round eco_reroute.tcl [list \
    eco_in $round_db eco_out $next_db eco_nets $marked eco_drc_report $router_report \
    eco_route_args [list -droute_end_iter $end_iteration -verbose 1 {*}$access_args]]]
  progress "marker round $round done, $markers router markers"
  set round_db $next_db
  set rerouted_names $marked
}
say "eco: $markers router markers and $check_markers checker markers on rerouted nets left, $check_calls checker calls"

# Check antennas on every net, refill the rows, connect the supplies and
# write the stage's database, in a child session on the last round's copy
# The database is written before extraction, which rewrites every routed
# wire as one ordered path and drops the router's patch shapes. Run 7 wrote
# it after and lost all 245,145 patches, and the bare via pads failed
# sign-off's DRC. The stage's make rule extracts the written database in a
# session of its own and reports the slacks after (flow/eco_after.tcl).
set antenna_nets [run_child finish eco_finish.tcl [list eco_in $round_db eco_out $::env(ECO_OUT)]]
say "eco: $markers router markers, $antenna_nets nets with antenna violations"
progress "database written"
close $report
