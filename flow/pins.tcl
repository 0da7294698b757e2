# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set centre [expr {$die_width / 2.0}]

# The flow sources this file inside a procedure, so the settings that the
# procedures below share are kept in the global namespace.
set ::pin_die [list $die_width $die_height]

# Pins on the north and south edges use M5, on the east and west edges M4.
# Both layers have a 48 nm track pitch, offset 12 nm from the die origin.
set ::pin_track 0.048
set ::pin_track_offset 0.012
set ::pin_corner_keepout 2.0

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    if {$matched eq ""} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc on_track {coordinate} {
  set track $::pin_track
  return [expr {round(($coordinate - $::pin_track_offset) / $track) * $track + $::pin_track_offset}]
}

# Place pins one pitch apart along an edge, west to east or south to north
proc place_run {names edge start pitch} {
  lassign $::pin_die die_width die_height
  set position $start
  foreach name $names {
    set position [on_track $position]
    switch $edge {
      north {place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.240} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.240} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.240 0.024} -force_to_die_boundary}
      west {place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.240 0.024} -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
}

# Choose a pitch of at most 24 tracks that fits the count on the edge
proc edge_pitch {count length} {
  set tracks [expr {min(24, int(floor(($length - 2 * $::pin_corner_keepout) / $count / $::pin_track)))}]
  if {$tracks < 2} {
    utl::error FLW 912 "$count pins do not fit on a $length um edge"
  }
  return [expr {$tracks * $::pin_track}]
}

# North: phase stream above the band writer, centred
set phase [ports_in_order {ph_valid ph_ready ph_row* ph_col* ph_data*}]
set pitch [edge_pitch [llength $phase] $die_width]
place_run $phase north [expr {$centre - $pitch * ([llength $phase] - 1) / 2.0}] $pitch

# South: core clock at the centre with its reset, descriptors to the west of them
set descriptor [ports_in_order {dsc_valid dsc_ready dsc_data*}]
set pitch [edge_pitch [expr {[llength $descriptor] + 4}] $die_width]
place_run {clk} south $centre $pitch
place_run {rst_n} south [expr {$centre + 2 * $pitch}] $pitch
place_run $descriptor south [expr {$centre - ([llength $descriptor] + 1) * $pitch}] $pitch

# East: results low, ring output high
set result [ports_in_order {res_valid res_ready res_data*}]
set ring_out [ports_in_order {ring_out_valid ring_out_data*}]
set count [expr {[llength $result] + [llength $ring_out] + 2}]
set pitch [edge_pitch $count $die_height]
set start [expr {($die_height - $pitch * ($count - 1)) / 2.0}]
place_run $result east $start $pitch
place_run $ring_out east [expr {$start + ([llength $result] + 2) * $pitch}] $pitch

# West: test port low, ring input high
set test [ports_in_order {test_mode scan_en scan_in* scan_out*}]
set ring_in [ports_in_order {ring_clk ring_rst_n ring_in_valid ring_in_data*}]
set count [expr {[llength $test] + [llength $ring_in] + 2}]
set pitch [edge_pitch $count $die_height]
set start [expr {($die_height - $pitch * ($count - 1)) / 2.0}]
place_run $test west $start $pitch
place_run $ring_in west [expr {$start + ([llength $test] + 2) * $pitch}] $pitch

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 913 "unplaced ports: $unplaced"
}
