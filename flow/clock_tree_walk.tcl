# Clock tree walk shared by the ECO stage and its report after
# From a clock port's database net through every buffer, inverter and clock
# gate, by net name, as the project's clock-tree check walks it. Returns
# each net with the input pins of the tree cells that it drives.
proc tree_node {cell} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]
}
proc clock_tree_nets {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 969 "clock port $port_name has no net"
  }
  set nets [list [[$bterm getNet] getName]]
  set seen [dict create]
  set result {}
  while {[llength $nets] > 0} {
    set name [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      utl::error FLW 969 "clock tree net $name has no timing net"
    }
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![tree_node $cell]} {
        continue
      }
      lappend inputs $pin
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        # An unconnected output, such as the tree builder's dummy loads',
        # gives the object NULL
        foreach next [get_nets -quiet -of_objects $output] {
          if {$next ne "NULL" && $next ne ""} {
            lappend nets [get_full_name $next]
          }
        }
      }
    }
    lappend result $name $inputs
  }
  return $result
}
