# Abstract and netlists of the routed block

foreach name {DESIGN_ODB VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
file mkdir $views

# Write these before any extraction, which drops the router's patches from the database
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# Check that M8 and M9 hold nothing but the supply pins
set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set strays 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      if {[lsearch -exact $pin_shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] < 0} {
        incr strays
      }
    }
  }
}
if {$strays > 0} {
  puts "FAIL $strays shapes on M8 or M9 are not supply pins, so the abstract cannot leave those layers open"
  exit 1
}

# Write the abstract, then open M8 and M9
# The bloated obstruction also covers M8 and M9, where it would hide the supply
# pins from the chip's grid. Those layers carry only the pins, checked above.
set lef_file $views/pdaf_wsched.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set source [open $lef_file]
set text [read $source]
close $source
set opened 0
while {[regsub {\n    LAYER (M8|M9) ;\n     RECT [^\n]+ ;} $text "" text]} {
  incr opened
}
if {$opened != 2} {
  puts "FAIL expected one obstruction each on M8 and M9 in $lef_file, removed $opened"
  exit 1
}
set target [open $lef_file w]
puts -nonewline $target $text
close $target
puts "abstract: wrote $lef_file, with M8 and M9 open but for the supply pins"

# Write the netlist with every cell and its supplies, and the logical netlist
write_verilog -include_pwr_gnd $views/pdaf_wsched_power.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/pdaf_wsched.v
puts "abstract: wrote $views/pdaf_wsched_power.v and $views/pdaf_wsched.v, without [llength $physical] fill, decap and tap masters"
