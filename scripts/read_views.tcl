# Abstract or netlist read back into OpenROAD

foreach name {VIEWS_DIR VIEW} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef

# Read the kit's technology, the cells and the SRAM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef

if {$view eq "lef"} {
  # Read the abstract and list its pins by layer
  read_lef $views/pdaf_wsched.lef
  set master [[ord::get_db] findMaster pdaf_wsched]
  if {$master eq "NULL"} {
    puts "FAIL $views/pdaf_wsched.lef holds no macro pdaf_wsched"
    exit 1
  }
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "read back: abstract %.3f x %.3f um, %d pins, %d obstruction shapes" \
    [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength [$master getMTerms]] [llength [$master getObstructions]]]

  # List signal pins by name, edge and layer, and supply straps by layer
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set base [regsub {\[[0-9]+\]$} [$mterm getName] ""]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          set across [expr {[$box getDX] < [$box getDY]}]
          dict lappend supplies "[$mterm getName] $layer" \
            [list [expr {$across ? [$box xMin] : [$box yMin]}] [expr {$across ? [$box getDX] : [$box getDY]}]]
          continue
        }
        if {[$box xMin] == 0} {
          set edge west
          set along [$box yMin]
        } elseif {[$box xMax] == $width} {
          set edge east
          set along [$box yMin]
        } elseif {[$box yMin] == 0} {
          set edge south
          set along [$box xMin]
        } elseif {[$box yMax] == $height} {
          set edge north
          set along [$box xMin]
        } else {
          set edge inside
          set along [$box xMin]
        }
        dict lappend signals "$base $edge $layer" $along
      }
    }
  }
  dict for {key places} $signals {
    set places [lsort -integer $places]
    puts [format "pins: %-16s %-6s %s %3d from %.3f to %.3f um" {*}$key [llength $places] \
      [expr {[lindex $places 0] / 1000.0}] [expr {[lindex $places end] / 1000.0}]]
  }
  dict for {key straps} $supplies {
    set straps [lsort -integer -index 0 $straps]
    set first [lindex $straps 0 0]
    set pitch [expr {[llength $straps] > 1 ? [lindex $straps 1 0] - $first : 0}]
    puts [format "supply: %-4s %s %2d straps %.3f um wide, first at %.3f um, pitch %.3f um" {*}$key [llength $straps] \
      [expr {[lindex $straps 0 1] / 1000.0}] [expr {$first / 1000.0}] [expr {$pitch / 1000.0}]]
  }
} else {
  # Link the netlist against the kit's cells
  read_verilog $views/$view
  link_design pdaf_wsched
  set block [ord::get_db_block]
  puts "read back: $view, [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
}
