# Held nets of the ECO stage's routing

# Shared by flow/eco.tcl and the sessions of its marker rounds
# (flow/eco_reroute.tcl). While the router runs, every routed net that keeps
# its wire is held as special wiring, and given back its wire and guides after.
set ::paths [odb::dbWirePathItr]
set ::path [odb::dbWirePath]
set ::element [odb::dbWirePathShape]
set ::tech [ord::get_db_tech]
set ::held {}
set ::kept_guides [dict create]

# Set aside the guides of a net that keeps its wire
# Keep them as one string a net, since 1.4 million guides as Tcl lists take
# gigabytes, and in reverse order, since the database lists a net's newest
# guide first.
proc save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guides [linsert $guides 0 [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    rename $box ""
  }
  return [join $guides]
}

# Hold every other routed net as special wiring during detailed routing
# With any routed regular net in the design, the router's first three passes
# run in its incremental mode, which loads every routed net into each worker
# of the whole die, so each pass costs as much as the first pass of a full
# route (run 7). Special nets are fixed shapes to the router, so it routes as
# on an unrouted design and skips every worker without a net to route. Their
# guides must go too, or the router would take them as nets to route, and
# their wires are detached, since the router's write-back destroys every
# wire in the block that is not FIXED (io::Writer::updateDb).
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  $::paths begin [$net getWire]
  while {[$::paths getNextPath $::path]} {
    while {[$::paths getNextShape $::element]} {
      set shape [odb::dbWirePathShape_shape_get $::element]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      # Widen a box with two odd sides by 1 nm, since the router rejects it
      # (DRT-0102) when it turns special boxes into paths.
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        incr x2
      }
      odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE
    }
  }
  set wire [$net getWire]
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}
# Release the held nets and give back their guides
proc release_held {} {
  foreach {net wire} $::held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach {layer via_layer x1 y1 x2 y2 congested jumper term} [dict get $::kept_guides [$net getName]] {
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set created [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via_layer] $box $congested]
      odb::delete_Rect $box
      if {$jumper} {
        $created setIsJumper 1
      }
      if {$term} {
        $created setIsConnectedToTerm 1
      }
    }
  }
  set ::held {}
}
