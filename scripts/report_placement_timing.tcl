# Placement timing and Vt share

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out_dir $::env(PROOF_DIR)
file mkdir $out_dir
set summary [open $out_dir/placement_timing.txt w]

proc say {channel line} {
  puts $line
  puts $channel $line
}

# Check the grant loop group exists before reporting on it
if {[llength [find_timing_paths -path_group grant_loop -group_path_count 1]] == 0} {
  utl::error FLW 941 "path group grant_loop is missing or empty"
}

# Worst slack and total negative slack per corner
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set tns [total_negative_slack -corner $corner -max]
  say $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps" $corner $setup $tns]
}
set hold [worst_slack -corner fast -min]
say $summary [format "fast  hold  WNS %8.1f ps (ideal clocks, before hold repair)" $hold]

# Grant loop slack at both corners
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_group grant_loop -corner $corner -path_delay max] 0]
  say $summary [format "grant_loop %-5s setup slack %8.1f ps, %s -> %s" $corner \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
set worst [lindex [find_timing_paths -path_group grant_loop -corner fast -path_delay min] 0]
say $summary [format "grant_loop fast  hold  slack %8.1f ps" [get_property $worst slack]]

# SLVT share of the cells on the 200 worst grant loop paths
set loop_cells [dict create]
foreach path_end [find_timing_paths -path_group grant_loop -corner slow -path_delay max \
                    -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set loop_cells [get_full_name $cell] [get_property $cell ref_name]
    }
  }
}
set slvt 0
dict for {name master} $loop_cells {
  if {[string match *_SL $master]} {
    incr slvt
  }
}
say $summary [format "grant_loop cells on 200 worst paths: %d, SLVT %d (%.1f%%)" \
  [dict size $loop_cells] $slvt [expr {100.0 * $slvt / max(1, [dict size $loop_cells])}]]

# SLVT share of all standard cells, taps and fill left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
say $summary [format "all cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Worst paths for reading
close $summary
report_checks -path_group grant_loop -corner slow -path_delay max -fields {fanout cap slew} \
  -format full_clock_expanded > $out_dir/grant_loop_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > $out_dir/worst_paths_slow.rpt
