# Global-route congestion and track use at column cuts

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set out_dir $::env(PROOF_DIR)
file mkdir $out_dir

# Route globally on the placed design; nothing is saved
global_route -congestion_report_file $out_dir/congestion.rpt -verbose -allow_congestion

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cut at the middle of the strip, and through the bank column just west of it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks [$inst getBBox]
  }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set west_bank ""
foreach box $banks {
  if {[$box xMax] < $centre && ($west_bank eq "" || [$box xMax] > [$west_bank xMax])} {
    set west_bank $box
  }
}
set cuts [list centre $centre]
if {$west_bank ne ""} {
  lappend cuts bank [expr {([$west_bank xMin] + [$west_bank xMax]) / 2}]
}

# Count guides that cross each cut on each horizontal layer, against the
# tracks left after the banks' obstructions on M1 to M4
set report [open $out_dir/column_cut.txt w]
set header [format "%-7s %-6s %8s %8s %7s" cut layer wires tracks use]
puts $header
puts $report $header
foreach {cut_name x} $cuts {
  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict incr crossings [[$guide getLayer] getName]
      }
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set name [$layer getName]
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
      continue
    }
    set length [expr {[$core dy]}]
    if {[$layer getRoutingLevel] <= 4} {
      foreach box $banks {
        if {[$box xMin] < $x && [$box xMax] > $x} {
          set length [expr {$length - [$box getDY]}]
        }
      }
    }
    set tracks [expr {int($length / [$layer getPitchY])}]
    set wires [expr {[dict exists $crossings $name] ? [dict get $crossings $name] : 0}]
    set line [format "%-7s %-6s %8d %8d %6.1f%%" $cut_name $name $wires $tracks \
      [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 0.0}]]
    puts $line
    puts $report $line
  }
}
close $report
