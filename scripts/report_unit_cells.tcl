# Cells per unit after synthesis

read_db $::env(RESULTS)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area by top-level instance
set cells [dict create]
set areas [dict create]
set flops [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    set unit [string map {\\ ""} $unit]
  } else {
    set unit "(top)"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $cells $unit]} {
    dict set cells $unit 0
    dict set areas $unit 0.0
    dict set flops $unit 0
  }
  dict incr cells $unit
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    dict incr flops $unit
  }
  incr total
  set total_area [expr {$total_area + $area}]
}

# Write the table, largest unit first
set lines [list [format "%-24s %10s %8s %12s" unit cells flops area_um2]]
foreach unit [lsort -command {apply {{a b} {
  upvar cells cells
  expr {[dict get $cells $b] - [dict get $cells $a]}
}}} [dict keys $cells]] {
  lappend lines [format "%-24s %10d %8d %12.1f" $unit [dict get $cells $unit] \
    [dict get $flops $unit] [dict get $areas $unit]]
}
lappend lines [format "%-24s %10d %8s %12.1f" total $total "" $total_area]

set out [open $::env(WORK)/unit_cells.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
puts "synthesized cells: $total"
