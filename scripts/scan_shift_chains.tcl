# Scan chains from the database

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)

# Write the netlist without physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}
if {![info exists ::env(SCAN_NETLIST)]} {
  write_verilog -remove_cells $physical $out_dir/netlist.v
  puts "scan chains: netlist written without [llength $physical] physical-only masters"
}

# Find what a net feeds on the chain: a scan input or the chain's output port.
# Buffers and inverters are followed, since repair can put them on a scan path.
proc next_stage {net scan_out} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port $bterm $inverted]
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
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Walk every chain from scan_in to scan_out
set errors 0
set on_chain {}
set report [open $out_dir/chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_out "scan_out\[$chain\]"
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set parity 0
  set first ""
  set last ""
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "open net after $length flops"
      break
    }
    set found [next_stage $net $scan_out]
    if {[llength $found] != 1} {
      set broken "[llength $found] scan loads on [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set broken "[$object getName] is already on chain [dict get $on_chain [$object getName]]"
      break
    }
    dict set on_chain [$object getName] $chain
    if {$first eq ""} {
      set first [$object getName]
    }
    set last [$object getName]
    incr length

    # QN inverts at every flop
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$broken ne ""} {
    puts "scan chains: chain $chain is broken, $broken"
    incr errors
    set length 0
  }
  if {$length == 0} {
    puts "scan chains: chain $chain has no flops"
    incr errors
  }
  puts $report "$chain $length $parity"
  puts "scan chains: chain $chain has $length flops, parity $parity, $first to $last"
}
close $report

# Check that every scan flop sits on a chain
set total [dict size $on_chain]
puts "scan chains: $total of $scan_flops scan flops on chains"
if {$total != $scan_flops} {
  incr errors
}
if {$errors > 0} {
  puts "scan chains: $errors errors"
  exit 1
}
