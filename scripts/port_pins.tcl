# Port pin queries

# Load pins of a port's pin, from the wire arcs of its vertex
proc port_loads {port_pin} {
  set loads {}
  foreach vertex [$port_pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

# Clocks of the late arrivals at a pin, unclocked ones left out
proc launch_clocks {pin} {
  set clocks {}
  foreach rf {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $rf max]
    while {[$paths has_next]} {
      set clock_name [lindex [[$paths next] tag] 3]
      if {$clock_name ne "unclocked"} {
        lappend clocks $clock_name
      }
    }
    $paths finish
  }
  return [lsort -unique $clocks]
}

# Whether a time is finite: the timer gives INF or inf for none
proc finite {value} {
  return [expr {![string match -nocase *inf* $value]}]
}
