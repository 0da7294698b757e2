# Core outline from the synthesized area

read_db $::env(RESULTS)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set utilization 0.47
set aspect 4.0
set margin 1.08
set row_height 0.270
set site_width 0.054

# Sum cell and macro area, with each flop taken at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 4:1 core on the row and site grid
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {$core_area / $height}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts [format "outline: 47%% of this netlist would give a core of %.3f x %.3f um" $width $height]

# Use the outline frozen at RTL freeze (47% of the run-3 netlist, commit 96dfb8f)
set width 448.848
set height 112.590

set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# Write the outline for the floorplan stage
set report [format "cells %.1f um2 (%d flops at scan size), macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $flops $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]
puts "outline: $report"
set out [open $::env(WORK)/outline.mk w]
puts $out "CORE_AREA=$core"
puts $out "DIE_AREA=$die"
close $out
set out [open $::env(WORK)/outline.txt w]
puts $out $report
puts $out "core $core"
puts $out "die $die"
close $out
