# Fill the M6 pads of the bank grid's via stacks, before detailed routing

# pdngen leaves each bank stack's M6 as a cross, the 46 x 288 nm top pad of
# the M5-M6 array over the 54 x 266 nm bottom pad of the M6-M7 array, which
# the deck rejects as a bend (M6.AUX.3). It fills the core stacks itself.
# The fill is the two pads' bounding box, a DRCFILL shape on the stack's net.
#
# The detailed routing stage sources this file ahead of the router
# (PRE_DETAIL_ROUTE_TCL), so that the router keeps its wires clear of the
# fill. On run 11 the fill went in only at the final stage, after routing,
# and sign-off found two M6 spacing markers between a signal wire and the
# corners of two fill boxes; the router's own checker, run on run 11's final
# database around them, reports the same two markers, so the router sees
# these shapes. The final stage sources this file again and stops if any pad
# is still open (see flow/final.tcl).
#
# The flow sources hook files inside a procedure: everything here lives in
# procedures, and the count is left in ::pad_fill_count.
proc pad_fill_via_boxes {sbox layer_name} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    return {}
  }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Fill every open pad on VDD and VSS; return the number of boxes added
proc pad_fill_stacks {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set filled 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set lower {}
    set upper {}
    set wires {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq "M6"} {
            lappend wires [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
        if {$bottom eq "M5"} {
          lappend lower {*}[pad_fill_via_boxes $sbox M6]
        } elseif {$bottom eq "M6"} {
          lappend upper {*}[pad_fill_via_boxes $sbox M6]
        }
      }
    }
    set fill_wire ""
    foreach top $upper {
      lassign $top ux1 uy1 ux2 uy2
      foreach bottom $lower {
        lassign $bottom lx1 ly1 lx2 ly2
        if {$lx2 <= $ux1 || $ux2 <= $lx1 || $ly2 <= $uy1 || $uy2 <= $ly1} {
          continue
        }
        set box [list [expr {min($lx1, $ux1)}] [expr {min($ly1, $uy1)}] \
          [expr {max($lx2, $ux2)}] [expr {max($ly2, $uy2)}]]
        lassign $box x1 y1 x2 y2
        set covered 0
        foreach wire $wires {
          lassign $wire wx1 wy1 wx2 wy2
          if {$wx1 <= $x1 && $wy1 <= $y1 && $wx2 >= $x2 && $wy2 >= $y2} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          if {$fill_wire eq ""} {
            set fill_wire [odb::dbSWire_create $net ROUTED]
          }
          odb::dbSBox_create $fill_wire $m6 $x1 $y1 $x2 $y2 DRCFILL
          lappend wires $box
          incr filled
        }
      }
    }
  }
  return $filled
}

set ::pad_fill_count [pad_fill_stacks]
puts "pad fill: filled $::pad_fill_count M6 pads of the grid's via stacks"
