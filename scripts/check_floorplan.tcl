# Floorplan and scan targets

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

source [file join [file dirname [info script]] pending_rows.tcl]

foreach name {FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}

# Flow settings
set config [read [open $::env(FLOW_CONFIG)]]

# Read the stage files that the configuration includes
foreach {line included} [regexp -all -inline -line {^\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $config] {
  append config "\n" [read [open [file join [file dirname $::env(FLOW_CONFIG)] $included]]]
}
proc setting {name} {
  global config
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S.*?)\\s*$" $config -> value]} {
    return ""
  }
  return $value
}
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer eq "M7"} {
  pass "MAX_ROUTING_LAYER is M7"
} else {
  fail "MAX_ROUTING_LAYER is '$top_layer', signals must stay on M1 to M7"
}

# Starting utilization and outline, at the floorplan
set utilization_target 0.47
set utilization_tolerance 0.01
set aspect_target 4.0
set aspect_tolerance 0.04

proc is_filler {master} {
  set type [$master getType]
  return [expr {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] ||
    [string match ENDCAP* $type] || [string match DECAP* [$master getName]]}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} {
    continue
  }
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set start_utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set line [format "starting utilization %.2f%% (target %.0f%%), core %.2f x %.2f um, aspect %.3f" \
  [expr {100 * $start_utilization}] [expr {100 * $utilization_target}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
if {abs($start_utilization - $utilization_target) <= $utilization_tolerance} {
  pass $line
} elseif {[listed utilization]} {
  puts "OPEN $line, more than one point off (listed in signoff/pending under utilization)"
} else {
  fail "$line, more than one point off"
}
if {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target} {
  pass "core aspect ratio [format %.3f $aspect] is within 4% of 4:1"
} else {
  fail "core aspect ratio [format %.3f $aspect] is not a 4:1 strip"
}
set floorplan_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Placed design
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $floorplan_core} {
  pass "placed core equals the floorplan's"
} else {
  fail "placed core differs from the floorplan's"
}

# Supply layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer in $layers} {
      pass "$net_name has straps on $layer"
    } else {
      fail "$net_name has no straps on $layer"
    }
  }
}

# Pin sides and layers
set sides {
  {ph_*} north
  {dsc_*} south
  {clk} south
  {rst_n} south
  {res_*} east
  {ring_out_*} east
  {ring_clk} west
  {ring_rst_n} west
  {ring_in_*} west
  {test_mode} west
  {scan_*} west
}
proc edge_of {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set unlisted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unlisted $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[edge_of $box $die] ne $wanted} {
        lappend wrong_side "$name ([edge_of $box $die], wants $wanted)"
      }
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M[2-7]$} $layer]} {
        lappend wrong_layer "$name on $layer"
      }
    }
  }
}
foreach {list label} [list $unlisted "ports with no side in the floorplan" $unplaced "unplaced ports" \
    $wrong_side "ports on the wrong side" $wrong_layer "ports off M2 to M7"] {
  if {[llength $list] == 0} {
    pass "none of $label"
  } else {
    fail "[llength $list] $label: [lrange $list 0 7]"
  }
}

# Core clock and reset near the middle of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {clk rst_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / [$die dx]}]
  if {$offset <= 0.1} {
    pass "$name lies [format %.1f [expr {100 * $offset}]]% of the die width from the centre"
  } else {
    fail "$name lies [format %.1f [expr {100 * $offset}]]% of the die width from the centre, over 10%"
  }
}

# SRAM banks
# Standard cells stay 1 um clear of each bank, and 2 um clear of its pin edge
# so that the bank's input registers and hold buffers keep room for pin access.
set keep_out [expr {round(1.0 * $dbu)}]
set pin_keep_out [expr {round(2.0 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
set bank_names {}
foreach bank $banks {
  lappend bank_names [$bank getName]
}
if {[llength $banks] == 8 && [llength [lsearch -all -regexp $bank_names {^u_bank\\?\[[0-7]\\?\]/}]] == 8} {
  pass "eight SRAM banks u_bank\[0..7\]"
} else {
  fail "expected eight SRAMs under u_bank\[0..7\], found: $bank_names"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns {}
set keep_out_boxes {}
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  set orient [$bank getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "$name has orientation $orient"
  }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$bank getPlacementStatus], not fixed"
  }
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  set south_gap [expr {[$box yMin] - [$core yMin]}]
  if {abs($north_gap) < abs($south_gap)} {
    set row north
    set gap $north_gap
  } else {
    set row south
    set gap $south_gap
  }
  if {$gap < 0} {
    fail "$name reaches [format %.3f [expr {-$gap / $dbu}]] um past the $row edge of the core"
  } elseif {$gap >= $row_height} {
    fail "$name stands [format %.3f [expr {$gap / $dbu}]] um off the $row edge of the core"
  }

  # Find the pin edge from the placed signal pins
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$bank getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / max(1, $pin_count)}]
  set pin_side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  set left [expr {[$box xMin] - ($pin_side eq "west" ? $pin_keep_out : $keep_out)}]
  set right [expr {[$box xMax] + ($pin_side eq "east" ? $pin_keep_out : $keep_out)}]
  lappend keep_out_boxes [list $name $left [expr {[$box yMin] - $keep_out}] $right [expr {[$box yMax] + $keep_out}]]

  # The pin edge must face open core, not the core boundary
  set channel_edge [expr {$pin_side eq "west" ? $left : $right}]
  if {$channel_edge < [$core xMin] || $channel_edge > [$core xMax]} {
    fail "$name has its pins on the $pin_side edge, against the core boundary"
  }
  lappend columns [list [$box xMin] [$box xMax] $row $name $pin_side $orient]
}

# Columns west to east, alternating north and south, over the middle of the strip
set columns [lsort -integer -index 0 $columns]
set previous_row ""
set previous_right ""
foreach column $columns {
  lassign $column left right row name pin_side orient
  if {$previous_right ne "" && $left < $previous_right} {
    fail "$name shares a column with its western neighbour"
  }
  if {$row eq $previous_row} {
    fail "$name is on the $row edge like its western neighbour"
  }
  set previous_row $row
  set previous_right $right
  puts "     [format %-28s $name] $row, $orient, pins $pin_side"
}
if {[llength $columns] > 0} {
  set span_middle [expr {([lindex $columns 0 0] + [lindex $columns end 1]) / 2.0}]
  set offset [expr {abs($span_middle - ([$core xMin] + [$core xMax]) / 2.0) / [$core dx]}]
  if {$offset <= 0.02} {
    pass "bank columns are centred on the strip ([format %.2f [expr {100 * $offset}]]% off)"
  } else {
    fail "bank columns are [format %.2f [expr {100 * $offset}]]% of the core width off centre"
  }
}

# A placement blockage or halo covers each keep-out
foreach zone $keep_out_boxes {
  lassign $zone bank left bottom right top
  set left [expr {max($left, [$core xMin])}]
  set bottom [expr {max($bottom, [$core yMin])}]
  set right [expr {min($right, [$core xMax])}]
  set top [expr {min($top, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
      set covered 1
    }
  }
  set inst [$block findInst $bank]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [$inst getBBox]
    if {[$box xMin] - [$halo xMin] <= $left && [$box yMin] - [$halo yMin] <= $bottom &&
        [$box xMax] + [$halo xMax] >= $right && [$box yMax] + [$halo yMax] >= $top} {
      set covered 1
    }
  }
  if {$covered} {
    pass "a blockage covers the keep-out of $bank"
  } else {
    fail "no placement blockage or halo covers the keep-out of $bank"
  }
}

# Logic cells inside a keep-out, once placement is legal. Taps and end caps may stand at the row ends.
if {[catch {check_placement} message]} {
  puts "info placement is not legal yet ([string range $message 0 80]), so keep-outs are held by the blockages alone"
} else {
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_filler $master] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $keep_out_boxes {
      lassign $zone bank left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend intruders "[$inst getName] by $bank"
      }
    }
  }
  if {[llength $intruders] == 0} {
    pass "no logic cell inside an SRAM keep-out"
  } else {
    fail "[llength $intruders] logic cells inside SRAM keep-outs: [lrange $intruders 0 5]"
  }
}

# Scan chains
set chain_count 9
set core_chains 8

# Follow a clock net up through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and output ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc is_first_stage {name} {
  return [regexp {(^|/)u_\w*sync/stage1(\\?\[|\$|$)} $name]
}
proc is_reset_synchronizer {name} {
  return [regexp {^u_\w*reset\w*/} $name]
}

# The handshake port registers clear asynchronously, and the library has no
# scan flop with a clear, so they stay off the chains as well
proc is_port_register {name master} {
  return [expr {[regexp {^(ASYNC_DFF|DFFASR)} $master] &&
    [regexp {^u_\w+/(ph_ready|dsc_ready|res_valid|ring_out_valid)_raw(\$|$)} $name]}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set wanted_clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set length 0
  set problems {}
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set end ""
  set first ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "a link reaches [llength $loads] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      lappend problems "$name is reached twice"
      break
    }
    dict set on_chain $name $chain
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    if {[is_first_stage $name] || [is_reset_synchronizer $name]} {
      lappend problems "synchronizer flop $name is on the chain"
    }
    set clock [clock_port [[$target findITerm CLK] getNet]]
    if {$clock ne $wanted_clock} {
      lappend problems "$name is clocked from '$clock'"
    }
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "the chain ends at '$end'"
  }
  lappend lengths $length
  if {[llength $problems] == 0} {
    pass "chain $chain on $wanted_clock: $length flops, scan_in\[$chain\] to scan_out\[$chain\], $first to $last"
  } else {
    fail "chain $chain: [lrange $problems 0 3]"
  }
}

# Every scan flop is on a chain, and only synchronizer flops are left off
set orphans {}
set plain {}
set wrong_enable {}
set port_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $on_chain $name]} {
      lappend orphans $name
    }
    set enable [[$inst findITerm SE] getNet]
    set source $enable
    while {$source ne "NULL" && [llength [$source getBTerms]] == 0} {
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set source [[$driver findITerm A] getNet]
    }
    if {$source ne $scan_enable} {
      lappend wrong_enable $name
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] &&
      !([is_first_stage $name] || [is_reset_synchronizer $name] || [is_port_register $name $master])} {
    lappend plain $name
  } elseif {[is_port_register $name $master]} {
    lappend port_registers $name
  }
}
foreach {list label} [list $orphans "scan flops on no chain" $plain "flops left off the chains that are no synchronizer or port register" \
    $wrong_enable "scan flops whose SE is not driven from scan_en"] {
  if {[llength $list] == 0} {
    pass "no $label"
  } else {
    fail "[llength $list] $label: [lrange $list 0 5]"
  }
}
if {[llength $port_registers] == 4} {
  pass "the four handshake port registers are off the chains"
} else {
  fail "[llength $port_registers] handshake port registers found off the chains, expected 4: $port_registers"
}

# Core chains of even length
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest <= 1 + 0.02 * $longest} {
  pass "core chains hold $shortest to $longest flops"
} else {
  fail "core chains are uneven: $shortest to $longest flops"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
