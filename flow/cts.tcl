# Core clock trunk and tree settings

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Estimate clock wires on M5, which has under half the platform's default resistance
set_wire_rc -clock -layer M5

# Take the bank clock pins off the clock net. The tree builder would put them
# on a macro tree of their own, clocked well before the registers, and they are
# hung on the register tree after it is built.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}

# Place a buffer and give it a new output net
proc trunk_buffer {block master name x y input} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Reach a trunk buffer through evenly spaced repeaters, one every 60 um at
# most, so the tree builder finds no long trunk wire to repair on one side only
proc trunk_branch {block master name from_x from_y x y input} {
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set repeaters [expr {max(0, int(ceil($length / 60.0)) - 1)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set input [trunk_buffer $block $master ${name}_repeater_$step \
      [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($y - $from_y)}] $input]
  }
  return [trunk_buffer $block $master $name $x $y $input]
}

# Build a balanced binary trunk along the strip: a root buffer over the clk pin
# at the south edge, then two, four and eight buffers at the centres of halves,
# quarters and eighths of the core, all at mid-height.
set buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set left [expr {double([$core xMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set pin_box [$clock_port getBBox]
set root_x [expr {double([$pin_box xMin]) / $dbu}]
set root_y [expr {double([$core yMin]) / $dbu + 0.27}]

set sinks [$clock_net getITerms]
set level [list [trunk_buffer $block $buffer clk_trunk_root $root_x $root_y $clock_net]]
set level_x [list $root_x]
set level_y $root_y
foreach depth {1 2 3} {
  set count [expr {1 << $depth}]
  set next {}
  set next_x {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$left + ($index + 0.5) * $width / $count}]
    set parent [expr {$index / 2}]
    lappend next [trunk_branch $block $buffer clk_trunk_${depth}_$index \
      [lindex $level_x $parent] $level_y $x $middle [lindex $level $parent]]
    lappend next_x $x
  }
  set level $next
  set level_x $next_x
  set level_y $middle
}
set taps $level

# Hang the clock gates straight on the taps and the registers one buffer
# lower, so the gated trees start ahead of the register trees
set register_nets {}
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$left + ($index + 0.5) * $width / 8}]
  lappend register_nets [trunk_buffer $block $buffer clk_trunk_registers_$index $x $middle [lindex $taps $index]]
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set index [expr {min(7, max(0, int(($x - $left) / $width * 8)))}]
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $taps $index]
  } else {
    $iterm connect [lindex $register_nets $index]
  }
}

# Let the tree builder work below each tap, register buffer and clock gate,
# and on the ring clock. A tap carries some 30 clock gates spread over its
# eighth of the strip, which a bare tap drives with far too slow an edge.
set tree_nets {}
foreach net [concat $taps $register_nets] {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]

# The net names carry escaped brackets, so they are passed as one plain string
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
puts "clock trunk: [llength $sinks] sinks on 8 taps, trees on [llength $tree_nets] nets"
