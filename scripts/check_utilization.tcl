# Starting and final utilization

foreach name {FLOORPLAN_ODB FINAL_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
source [file join [file dirname [info script]] pending_rows.tcl]

set target 0.47
set tolerance 0.01
set failed 0

# Cell and macro area over the core, leaving out fill, decap and taps
proc utilization {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  }
  set outline [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if {[$core area] == 0} {
    puts "FAIL $file has no core area"
    exit 1
  }
  return [list [expr {$used / ([$core dx] / $dbu * [$core dy] / $dbu)}] $outline]
}

lassign [utilization $::env(FLOORPLAN_ODB)] start start_core
lassign [utilization $::env(FINAL_ODB)] final final_core

set line [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $target}]]
if {abs($start - $target) > $tolerance} {
  if {[listed utilization]} {
    puts "OPEN $line, more than one point off (listed in signoff/pending under utilization)"
  } else {
    puts "FAIL $line, more than one point off"
    set failed 1
  }
} else {
  puts "ok   $line"
}
puts [format "info final utilization %.2f%%, %.2f points above the start" [expr {100 * $final}] [expr {100 * ($final - $start)}]]

# The outline is frozen, so the final core must be the floorplan's
if {$final_core ne $start_core} {
  puts "FAIL final core $final_core differs from the floorplan's $start_core"
  set failed 1
} else {
  puts "ok   final core equals the floorplan's"
}
exit $failed
