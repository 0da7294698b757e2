# Clock tree balance

source /opt/signoff/sdc.tcl

# Judge the tree on the platform's clock wire estimate, which came within
# 3% of run 7's extracted clock slew, and at the slow corner
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set ::leaf_target 50.0
set ::tolerance 2.5
set ::clock_slew_target 75.0
# The leaf ladders end in the slower and the faster threshold flavour of
# their smallest and largest cell. On run 9's final database a BUFx2 leaf of
# six flops, at the low end of the ladder without them, reached its flops
# 12 ps before any other leaf and set clk's skew at SS to 61.6 ps.
set ::free_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set ::gated_sizes {ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
set ::buffer_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Latest rising arrival at a pin, in ps, which is the slow corner's
proc late_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 952 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}
proc late_slew {iterm} {
  return [expr {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] * 1.0}]
}

# Clock input and output of a tree cell
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Arrival at a cell's input, and the mean, latest and worst slew at its loads
proc measure_stage {inst} {
  set start [late_arrival [clock_input $inst]]
  set total 0.0
  set latest 0.0
  set slew 0.0
  set count 0
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [late_arrival $iterm]
      set total [expr {$total + $arrival}]
      set latest [expr {max($latest, $arrival)}]
      set slew [expr {max($slew, [late_slew $iterm])}]
      incr count
    }
  }
  return [list $start [expr {$total / max(1, $count)}] $latest $slew]
}

# Step a cell one size up or down its ladder
proc step_size {inst sizes direction} {
  if {$sizes eq ""} {
    set name [$inst getName]
    set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $::gated_sizes :
      [string match clk_region_* $name] ? $::buffer_sizes : $::free_sizes}]
  }
  set index [lsearch $sizes [[$inst getMaster] getName]]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
  lappend ::resized $inst
  return 1
}

# Estimate again only the nets of the resized cells, and update the timing
# from them. A full estimate costs a full timing update, which took 97 s a
# round against 52 s on run 9's tree, with the same arrivals and slews.
set ::resized {}
proc update_timing {} {
  set nets [dict create]
  foreach inst $::resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  set ::resized {}
  sta::find_timing_cmd 0
}

# Size a set of cells until each error is within the tolerance. A cell
# whose error changes sign goes back to the better of its last two sizes and
# stays there, so no cell swings between two sizes.
proc balance {label cells sizes error_of {rounds 5}} {
  set previous [dict create]
  set settled [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    update_timing
    set errors [{*}$error_of $cells]
    set changed 0
    set worst 0.0
    foreach cell $cells error $errors {
      set name [$cell getName]
      set worst [expr {max($worst, abs($error))}]
      if {[dict exists $settled $name]} {
        continue
      }
      if {[dict exists $previous $name]} {
        lassign [dict get $previous $name] last_master last_error
        if {$last_error * $error < 0} {
          if {abs($last_error) < abs($error)} {
            $cell swapMaster [[ord::get_db] findMaster $last_master]
            lappend ::resized $cell
            incr changed
          }
          dict set settled $name 1
          continue
        }
      }
      dict set previous $name [list [[$cell getMaster] getName] $error]
      if {$error > $::tolerance} {
        incr changed [step_size $cell $sizes 1]
      } elseif {$error < -$::tolerance} {
        incr changed [step_size $cell $sizes -1]
      }
    }
    puts [format "clock balance: %s round %d, worst error %.1f ps, %d resized" $label $round $worst $changed]
    if {$changed == 0} {
      break
    }
  }
}

# Errors of each level, raised to force a size up wherever a cell's loads
# see a slow edge: first a leaf driver against the common leaf delay, then
# each driver against the median arrival at the inputs it drives
proc leaf_errors {cells} {
  return [lmap cell $cells {
    lassign [measure_stage $cell] start mean latest slew
    expr {$slew > $::clock_slew_target ? 1000.0 : $latest - $start - $::leaf_target}
  }]
}
proc stage_errors {statistic cells} {
  set values {}
  set slews {}
  foreach cell $cells {
    lassign [measure_stage $cell] start mean latest slew
    lappend values [set $statistic]
    lappend slews $slew
  }
  set median [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  return [lmap value $values slew $slews {expr {$slew > $::clock_slew_target ? 1000.0 : $value - $median}}]
}
proc slew_errors {cells} {
  return [lmap cell $cells {expr {[lindex [measure_stage $cell] 3] > $::clock_slew_target ? 1.0 : 0.0}}]
}

# Size the leaf drivers to the common delay, then balance the region
# buffers, the branch buffers and the leaf drivers from the top down, twice,
# and size up any driver whose loads still see a slow edge
estimate_parasitics -placement
set leaves [lmap entry $::clock_leaves {lindex $entry 0}]
set free_leaves [lmap entry $::clock_leaves {expr {[lindex $entry 1] eq "free" ? [lindex $entry 0] : [continue]}}]
set gated_leaves [lmap entry $::clock_leaves {expr {[lindex $entry 1] eq "gated" ? [lindex $entry 0] : [continue]}}]
set regions [lmap net $::clock_regions {net_driver $net}]
balance "free leaves" $free_leaves $::free_sizes leaf_errors 4
balance "gated leaves" $gated_leaves $::gated_sizes leaf_errors 4
foreach sweep {1 2} {
  balance "regions, sweep $sweep" $regions $::buffer_sizes {stage_errors mean} 4
  balance "branches, sweep $sweep" $::clock_branches $::buffer_sizes {stage_errors mean} 4
  balance "leaves, sweep $sweep" $leaves {} {stage_errors latest} 4
}
set ::tolerance 0.5
balance "slew" [concat $regions $::clock_branches $leaves] {} slew_errors 3

# Report insertion delay, skew and slew at the registers
estimate_parasitics -placement
sta::find_timing_cmd 0
lassign [::clock_arrival::measure clk] clock_name latencies means
dict for {corner mean} $means {
  set values {}
  dict for {pin corners} $latencies {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  puts [format "clock balance: clk at %s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
    $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$mean * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
}
set worst_slew 0.0
foreach cell [concat $regions $::clock_branches $leaves] {
  set worst_slew [expr {max($worst_slew, [lindex [measure_stage $cell] 3])}]
}
puts [format "clock balance: worst slew below the regions %.1f ps" $worst_slew]

# Estimate clock wires on M5 again for the repair that follows
set_wire_rc -clock -layer M5
estimate_parasitics -placement
