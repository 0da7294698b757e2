# SLVT share of cells

if {![info exists ::env(DESIGN_ODB)] || ![file exists $::env(DESIGN_ODB)]} {
  puts "FAIL DESIGN_ODB is not set or names no file"
  exit 1
}
set limit 0.32
read_db $::env(DESIGN_ODB)

# Count standard cells by flavour, leaving out fill, decap, taps and macros
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK" || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} $type] || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend other $name
  }
}
if {[llength $other] > 0} {
  puts "FAIL [llength $other] cells of no known flavour: [lrange [lsort -unique $other] 0 5]"
  exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(DESIGN_ODB)"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
set line [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT limit %.0f%%" \
  [file tail $::env(DESIGN_ODB)] $total \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
  [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
  [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "FAIL $line"
  exit 1
}
puts "ok   $line"
exit 0
