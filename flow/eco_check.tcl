# Checker of the rerouted nets' ground

# The router does not check corner spacing between a wire that it routes and
# one held as special wiring: on run 9, the ECO stage's routing ended with no
# marker, and sign-off found three Corner_Spacing markers, each between a net
# rerouted there and one held. drt::check_drc over the boxes of each rerouted
# net's wires (grown by 1 um, touching boxes merged up to 40 by 40 um) finds
# them once every net is regular again, but only in a session of its own: in
# the routing session it reported none of the five that sign-off found on
# run 9c, and a new session on the stage's database found them. The check
# therefore runs in a child session on a copy of the database. Only markers
# that name a rerouted net count, because the checker also reports markers
# that sign-off does not (run 9's ECO database, a 20 um box around
# (160, 43) um: 35 markers, of which only the corner-spacing one is in
# sign-off's report).
if {![info exists ::paths]} {
  set ::paths [odb::dbWirePathItr]
  set ::path [odb::dbWirePath]
  set ::element [odb::dbWirePathShape]
}
proc wire_boxes {net grow} {
  set boxes {}
  $::paths begin [$net getWire]
  while {[$::paths getNextPath $::path]} {
    while {[$::paths getNextShape $::element]} {
      set shape [odb::dbWirePathShape_shape_get $::element]
      lappend boxes [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
    }
  }
  return $boxes
}

# Merge touching boxes while the union stays within max_area
# The checker's memory grows with the box: a box of 150 by 115 um on run 9's
# ECO database reached 45 GB and was stopped.
proc merge_boxes {boxes max_area} {
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a1 b1 a2 b2
        if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
          set union [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
          lassign $union u1 v1 u2 v2
          if {double($u2 - $u1) * ($v2 - $v1) <= $max_area} {
            lset out $i $union
            set joined 1
            set merged 1
            break
          }
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# Markers of a checker or router report: type, layer, box and source nets
proc read_markers {report_file} {
  set markers {}
  set file [open $report_file]
  set type ""
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
      set names {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] $names]
    }
  }
  close $file
  return $markers
}

# Run a step of the stage in a child session
# The child sets each variable of vars as a global, sources the file script
# of this folder, and leaves its result in the file ::eco_result, which must
# exist. A child that fails stops the stage.
set ::flow_dir [file dirname [file normalize [info script]]]
proc run_child {tag script vars} {
  set driver $::env(RESULTS_DIR)/eco_child_$tag.tcl
  set result $::env(RESULTS_DIR)/eco_child_$tag.result
  file delete $result
  set file [open $driver w]
  foreach {name value} [concat $vars [list eco_result $result]] {
    puts $file [list set ::$name $value]
  }
  puts $file [list source [file join $::flow_dir $script]]
  close $file
  set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set log_dir [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : $::env(REPORTS_DIR)}]
  exec $executable -no_init -no_splash -exit -threads $threads $driver \
    > $log_dir/5_4_eco_$tag.log 2>@1
  if {![file exists $result]} {
    utl::error FLW 965 "the child session $tag wrote no $result"
  }
  set file [open $result]
  set value [read -nonewline $file]
  close $file
  return $value
}

# Check the boxes of the named nets on a written database in a child session
# (flow/eco_check_run.tcl) and return the markers that name one of them
set check_calls 0
proc check_rerouted {names round database} {
  set found [split [run_child check_$round eco_check_run.tcl [list eco_in $database eco_nets $names eco_round $round]] "\n"]
  lassign [lindex $found 0] all boxes
  set counted [lrange $found 1 end]
  incr ::check_calls $boxes
  say "eco: check round $round, $boxes boxes over [llength $names] rerouted nets, $all checker markers, [llength $counted] of them on a rerouted net"
  foreach marker $counted {
    lassign $marker type layer marker_box marker_names
    say [format "eco:   %s on %s at %s: %s" $type $layer $marker_box [join $marker_names " and "]]
  }
  return $counted
}

# Check the boxes of the named nets in this session: each net's wires grown
# by 1 um and merged up to 40 by 40 um. Returns {all boxes} and the markers
# that name one of the nets, one a line
proc check_here {names round} {
  set block [ord::get_db_block]
  set grow [expr {[$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $net $grow] {
      lassign $box x1 y1 x2 y2
      lappend boxes [list [expr {max([$die xMin], $x1)}] [expr {max([$die yMin], $y1)}] \
        [expr {min([$die xMax], $x2)}] [expr {min([$die yMax], $y2)}]]
    }
  }
  set boxes [merge_boxes $boxes [expr {1600.0 * $grow * $grow}]]
  set counted {}
  set all 0
  set index 0
  foreach box $boxes {
    incr index
    set report_file $::env(REPORTS_DIR)/eco_check_${round}_$index.rpt
    file delete $report_file
    drt::check_drc -box $box -output_file $report_file -marker_name check_$index
    puts "eco check: box $index of [llength $boxes] checked"
    if {![file exists $report_file]} {
      utl::error FLW 963 "the checker wrote no $report_file"
    }
    foreach marker [read_markers $report_file] {
      incr all
      lassign $marker type layer marker_box marker_names
      foreach name $marker_names {
        if {[lsearch -exact $names $name] >= 0} {
          lappend counted $marker
          break
        }
      }
    }
  }
  return [concat [list [list $all [llength $boxes]]] $counted]
}
