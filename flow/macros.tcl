# SRAM bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Find the eight bank macros by name
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {^u_bank\\?\[([0-9]+)\\?\]/} [$inst getName] -> index]} {
    utl::error FLW 901 "unexpected macro [$inst getName]"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 902 "expected 8 bank macros, found [dict size $banks]"
}

set master [[dict get $banks 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Split the free width into twelve channels: one beside each bank and two at each end
set channel [expr {($core_width - 8 * $sram_width) / 12.0}]
set end_zone [expr {2 * $channel}]
puts "bank columns: channel [format %.2f $channel] um, end zones [format %.2f $end_zone] um"

# Place banks west to east, alternating north and south, with pins facing the centre.
# The pins sit on the macro's west edge in R0, so MY and R180 turn them east.
# South banks are mirrored about the strip's centre line, so the same pins of
# neighbouring banks lie at the same distance from the middle of the strip.
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set x [expr {$core_left + $end_zone + $index * ($sram_width + $channel)}]
  if {$index >= 4} {
    set x [expr {$x + $channel}]
  }
  set north [expr {$index % 2 == 0}]
  set west [expr {$index < 4}]
  if {$north} {
    # Ask for one M4 pitch lower, since place_macro snaps the pins up onto
    # the next track and the bank must not cross the core edge
    set y [expr {$core_top - $sram_height - 0.048}]
    set orientation [expr {$west ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orientation [expr {$west ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "bank %d %s at %.3f %.3f %s" $index [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
}

# Keep standard cells clear of each bank with a blockage as wide as the row
# cut that the tap cell step makes, so the end caps stay outside it. The
# 2.16 um beside the pin edge leaves room for pin access and for the hold buffers
# that the bank inputs need.
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set bottom [expr {max([$box yMin] - $row_halo_y, [$core yMin])}]
  set top [expr {min([$box yMax] + $row_halo_y, [$core yMax])}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $row_halo_x}] $bottom [expr {[$box xMax] + $row_halo_x}] $top
}
