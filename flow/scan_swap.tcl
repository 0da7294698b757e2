# Scan flop swap

# Swap on the synthesized database before the floorplan reads it with the
# constraints, since a replaced flop drops out of any exception naming it.
read_db $::env(SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en has no net"
}

# Keep reset synchronizers and the first stage of every synchronizer off the
# chains, so no chain shifts into a flop that samples an asynchronous input.
set kept {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set leaf [lindex [split $name /] end]
  if {[string match {u_*reset*/*} $name] || [regexp {^stage1(\\\[[0-9]+\\\])?\$} $leaf]} {
    lappend kept $name
    continue
  }

  # Replace with the scan twin under the same name, since swapMaster needs
  # equal pin counts, and tie its enable to the port
  set twin [$db findMaster SDFH${drive}_${suffix}]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains"
set out [open $::env(WORK)/scan_kept.txt w]
puts $out [join $kept "\n"]
close $out
write_db $::env(SCANNED_ODB)
