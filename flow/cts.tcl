# Core clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {double([$core xMin]) / $dbu}]
set ::core_bottom [expr {double([$core yMin]) / $dbu}]
set ::core_width [expr {double([$core dx]) / $dbu}]
set ::core_height [expr {double([$core dy]) / $dbu}]

# Estimate clock wires on M5 for the ring clock's tree
set_wire_rc -clock -layer M5

# Keep tree cells off the banks and their halos
set ::clock_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] / $dbu - 2.5}] [expr {[$box yMin] / $dbu - 2.5}] \
      [expr {[$box xMax] / $dbu + 2.5}] [expr {[$box yMax] / $dbu + 2.5}]]
  }
}
proc clear_of_banks {x y} {
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

# Place a clock cell and give it a new output net
proc clock_cell {master name x y input {clock_pin A} {output_pin Y}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clear_of_banks $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm $clock_pin] connect $input
  }
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm $output_pin] connect $output
  return [list $inst $output]
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Collect the sinks of clk and of each clock gate with their pin centres.
# The free registers form one domain, the registers behind each gate one
# each, and each bank clock pin, which loads its net with 25 fF, one of its
# own.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set clock_net [[$block findBTerm clk] getNet]
set free_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lappend free_sinks [list $iterm {*}[pin_centre $iterm]]
}
set domains {}
set free_registers {}
foreach sink $free_sinks {
  if {[[[[lindex $sink 0] getInst] getMaster] getType] eq "BLOCK"} {
    lappend domains [list free "" [list $sink]]
  } else {
    lappend free_registers $sink
  }
}
lappend domains [list free "" $free_registers]
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
  }
  lappend domains [list gated $gate $sinks]
}

# Cut a set of points into groups of at most size points and span um of
# half perimeter, each cut across the longer side and in proportion to the
# number of groups on each side, so a set's groups come out even. The span
# cuts no group below six points, since a driver of one or two registers
# is faster than the smallest cell can be made to match.
set ::cluster_floor 6
proc cut_clusters {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  set parts [expr {max(int(ceil(double($count) / $size)),
    min(int(ceil(($span_x + $span_y) / $span)), $count / $::cluster_floor))}]
  if {$parts <= 1 || $count < 2} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set low_parts [expr {$parts / 2}]
  set split [expr {max(1, min($count - 1, round(double($count) * $low_parts / $parts)))}]
  return [concat [cut_clusters [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
    [cut_clusters [lrange $sorted $split end] $size $span]]
}
proc centre_of {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]]
}

# Build an H-tree from the clk pin to the centres of a 16 x 4 grid of
# regions. Every path passes the same buffers over the same lengths of wire:
# a root at the pin, a buffer at the centre of the core, then six levels of
# branching, four across the strip and two up it. Branches longer than 60 um
# get a repeater at their midpoint.
set trunk_master BUFx12f_ASAP7_75t_L
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set centre_x [expr {$::core_left + $::core_width / 2}]
set centre_y [expr {$::core_bottom + $::core_height / 2}]
lassign [clock_cell $trunk_master clk_trunk_root $root_x [expr {$::core_bottom + 0.27}] $clock_net] root root_net
lassign [clock_cell $trunk_master clk_trunk_centre $centre_x $centre_y $root_net] centre centre_net
set nodes [list [list $centre_net $centre_x $centre_y]]
set steps {}
foreach fraction {4 8 16 32} {
  lappend steps [list x [expr {$::core_width / $fraction}]]
}
foreach fraction {4 8} {
  lappend steps [list y [expr {$::core_height / $fraction}]]
}
set level 0
foreach step $steps {
  lassign $step axis offset
  incr level
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node net x y
    foreach side {-1 1} {
      set child_x [expr {$axis eq "x" ? $x + $side * $offset : $x}]
      set child_y [expr {$axis eq "y" ? $y + $side * $offset : $y}]
      set input $net
      if {$offset > 60.0} {
        lassign [clock_cell $trunk_master clk_trunk_${level}_${index}_repeater \
          [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}] $input] repeater input
      }
      set name [expr {$level == [llength $steps] ? "clk_region_$index" : "clk_trunk_${level}_$index"}]
      lassign [clock_cell $trunk_master $name $child_x $child_y $input] inst output
      lappend next [list $output $child_x $child_y]
      incr index
    }
  }
  set nodes $next
}
set ::clock_regions {}
puts "clock tree: H-tree of [expr {$level + 2}] buffer levels to [llength $nodes] regions"

# Give each cluster of up to 28 registers within 24 um a leaf driver at its
# centre. Free clusters get a buffer and gated ones a copy of their gate, so
# every register sees the same number of cells below its region.
set ::clock_leaves {}
set leaf_points {}
set free_index 0
foreach domain $domains {
  lassign $domain kind gate sinks
  set index 0
  foreach cluster [cut_clusters $sinks 28 24.0] {
    lassign [centre_of $cluster] x y
    if {$kind eq "free"} {
      lassign [clock_cell BUFx4_ASAP7_75t_L clk_leaf_$free_index $x $y ""] leaf output
      incr free_index
      set input [$leaf findITerm A]
    } else {
      lassign [clock_cell ICGx4_ASAP7_75t_L "[$gate getName]_leaf_$index" $x $y "" CLK GCLK] leaf output
      foreach pin {ENA SE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set input [$leaf findITerm CLK]
    }
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend ::clock_leaves [list $leaf $kind]
    lappend leaf_points [list $input $x $y]
    incr index
  }
  if {$kind eq "gated"} {
    set gated_net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
  }
}

# Feed the leaf drivers of each region through branch buffers of up to ten
# leaf drivers each within 24 um, placed at their centres. Register density
# differs tenfold between regions, and the branch level keeps the load of
# every driver above the leaves within the same range.
set region_leaves [dict create]
foreach point $leaf_points {
  lassign $point input x y
  set column [expr {min(15, max(0, int(($x - $::core_left) / $::core_width * 16)))}]
  set row [expr {min(3, max(0, int(($y - $::core_bottom) / $::core_height * 4)))}]
  dict lappend region_leaves "$column $row" $point
}
set ::clock_branches {}
foreach node $nodes {
  lassign $node net x y
  set key "[expr {int(($x - $::core_left) / $::core_width * 16)}] [expr {int(($y - $::core_bottom) / $::core_height * 4)}]"
  if {![dict exists $region_leaves $key]} {
    odb::dbInst_destroy [net_driver $net]
    odb::dbNet_destroy $net
    continue
  }
  lappend ::clock_regions $net
  set index 0
  foreach group [cut_clusters [dict get $region_leaves $key] 10 24.0] {
    lassign [centre_of $group] branch_x branch_y
    lassign [clock_cell BUFx8_ASAP7_75t_L "[string map {_out ""} [$net getName]]_branch_$index" \
      $branch_x $branch_y $net] branch output
    foreach point $group {
      [lindex $point 0] connect $output
    }
    lappend ::clock_branches $branch
    incr index
  }
}
puts "clock tree: [llength $::clock_leaves] leaf drivers on [llength $::clock_branches] branch buffers for\
  [llength $free_sinks] free sinks and [llength $gates] gates"

# Take out the wire buffers that placement's repair put on the ring clock
# The first stood 74 um from the pin, so the port's driver saw the whole
# wire to it (128.8 ps of slew at SS in run 9).
set ring_net [[$block findBTerm ring_clk] getNet]
while {1} {
  set loads [lmap iterm [$ring_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    break
  }
  set buffered [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$buffered getITerms] {
    $iterm disconnect
    $iterm connect $ring_net
  }
  odb::dbNet_destroy $buffered
}

# Run a ring clock trunk from the pin to the centre of its sinks, with a
# buffer at the pin and repeaters at most 60 um apart
set ring_sinks [lmap iterm [$ring_net getITerms] {expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_centre $iterm]] : [continue]}}]
lassign [centre_of $ring_sinks] sink_x sink_y
set pin_box [[$block findBTerm ring_clk] getBBox]
set pin_x [expr {max($::core_left + 0.5, min($::core_left + $::core_width - 0.5, ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu))}]
set pin_y [expr {max($::core_bottom + 0.5, min($::core_bottom + $::core_height - 0.5, ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu))}]
set length [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
set stages [expr {max(1, int(ceil($length / 60.0)))}]
lassign [clock_cell $trunk_master ring_clk_trunk_0 $pin_x $pin_y ""] ring_root ring_trunk
set ring_input [$ring_root findITerm A]
foreach iterm [lmap sink $ring_sinks {lindex $sink 0}] {
  $iterm disconnect
  $iterm connect $ring_trunk
}
$ring_input connect $ring_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set along [expr {$fraction * $length}]
  set run_x [expr {abs($sink_x - $pin_x)}]
  if {$along <= $run_x} {
    set x [expr {$pin_x + ($sink_x > $pin_x ? 1 : -1) * $along}]
    set y $pin_y
  } else {
    set x $sink_x
    set y [expr {$pin_y + ($sink_y > $pin_y ? 1 : -1) * ($along - $run_x)}]
  }
  set loads [lmap iterm [$ring_trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [clock_cell $trunk_master ring_clk_trunk_$stage $x $y ""] repeater output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$repeater findITerm A] connect $ring_trunk
  set ring_trunk $output
}
puts "clock tree: ring clock trunk of [expr {$stages + 1}] buffers over [format %.0f $length] um to [llength $ring_sinks] sinks"

# Let the tree builder work on the ring clock's sinks only
set ::env(CTS_ARGS) [list -clk_nets [$ring_trunk getName] -sink_clustering_enable \
  -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
