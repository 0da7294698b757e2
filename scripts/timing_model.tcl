# Timing model arcs from the block's timing graph

# Check the settings of write_views.tcl
foreach name {views model_name cell_derate check_derate} {
  if {![info exists $name]} {
    puts "FAIL timing_model.tcl needs $name"
    exit 1
  }
}

source [file dirname [info script]]/port_pins.tcl

# Round a value in ps to the library's five decimals, away from the block
proc rounded {value direction} {
  set scaled [expr {$value * 1e5}]
  set scaled [expr {$direction eq "up" ? ceil($scaled - 1e-3) : floor($scaled + 1e-3)}]
  return [format %.5f [expr {$scaled / 1e5}]]
}

# Time the whole block, so that every pin holds its arrivals and their tags
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Guard for the boundary nets
# A chip timer drives each model pin as a lumped capacitance, while the block
# drives the extracted port net, whose resistance delays its far end. Each arc
# is moved to the safe side by a quarter of the boundary net delays that it
# depends on. On run 12 at SS the difference reached a tenth (scan_in[0]).
set boundary_share 0.25

# Clock edge at each clock port's loads
# The model's arcs start at its clock pin, so the block's own figures are
# taken from where the clock port's net reaches its first buffer.
set clock_port {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source_pin [lindex [get_property $clock sources] 0]
  dict set clock_port $clock_name [get_full_name $source_pin]
  set loads [port_loads $source_pin]
  if {[llength $loads] == 0} {
    puts "FAIL clock $clock_name: [get_full_name $source_pin] drives nothing"
    exit 1
  }
  foreach rf {rise fall} {
    set early {}
    set late {}
    foreach load $loads {
      lappend early [get_property $load arrival_min_$rf]
      lappend late [get_property $load arrival_max_$rf]
    }
    dict set clock_early $clock_name $rf [tcl::mathfunc::min {*}$early]
    dict set clock_late $clock_name $rf [tcl::mathfunc::max {*}$late]
    lappend net_delays [expr {[dict get $clock_late $clock_name $rf] - [get_property $source_pin arrival_max_$rf]}]
  }
  dict set clock_guard $clock_name [expr {$boundary_share * [tcl::mathfunc::max {*}$net_delays]}]
  unset net_delays
}

# Sort the data inputs by their clock
# Constant and unconnected inputs carry no window, nor do the resets, which
# the constraints bound by a delay from the pin inside the block and give no
# clocked input delay.
set input_clock {}
set no_window {}
foreach port [all_inputs] {
  set pin_name [get_full_name $port]
  set port_pin [sta::get_port_pin $port]
  if {$pin_name in [dict values $clock_port] || [llength [port_loads $port_pin]] == 0} {
    continue
  }
  if {[sta::pin_case_logic_value $port_pin] ne "X"} {
    dict set no_window $pin_name "held constant"
    continue
  }
  set clocks [launch_clocks $port_pin]
  if {[llength $clocks] == 1} {
    dict set input_clock $pin_name [lindex $clocks 0]
  } elseif {[llength $clocks] == 0} {
    dict set no_window $pin_name "no clocked input delay"
  } else {
    dict set no_window $pin_name "input delays on [join $clocks {, }]"
  }
}

# Period less uncertainty, per clock and check
# One register path from an input gives the clock's setup and hold terms: the
# required time less the capture clock's latency and the register's own setup
# or hold time.
set capture_term {}
foreach {pin_name clock_name} $input_clock {
  foreach {check delay} {setup max hold min} {
    if {[dict exists $capture_term $clock_name $check]} {
      continue
    }
    set path_end [lindex [find_timing_paths -from [get_ports $pin_name] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || ![$path_end is_check] || [$path_end is_path_delay]
        || [get_name [$path_end target_clk]] ne $clock_name} {
      continue
    }
    set required [expr {[$path_end data_required_time] * 1e12}]
    set latency [expr {[$path_end target_clk_delay] * 1e12}]
    set margin [expr {[$path_end margin] * 1e12}]
    if {$check eq "setup"} {
      dict set capture_term $clock_name setup [expr {$required - $latency + $margin}]
    } else {
      dict set capture_term $clock_name hold [expr {$required - $latency - $margin}]
    }
    puts [format "views: %s %s term %.3f ps, from %s" $clock_name $check \
      [dict get $capture_term $clock_name $check] $pin_name]
  }
}

# Setup and hold windows of the inputs
# The block's window at the port is its required time, latest for setup and
# earliest for hold. Adding the port net's own delay moves it to the loads,
# which the model's pin stands for, and the clock edge at the clock port's
# loads makes it an arc. A chip timer derates checks only by its cell_check
# derates.
set input_arcs {}
foreach {pin_name clock_name} $input_clock {
  set port_pin [sta::get_port_pin [get_ports $pin_name]]
  set loads [port_loads $port_pin]
  set guard [dict get $clock_guard $clock_name]
  foreach rf {rise fall} {
    foreach load $loads {
      set guard [expr {max($guard, [dict get $clock_guard $clock_name]
        + $boundary_share * ([get_property $load arrival_max_$rf] - [get_property $port_pin arrival_max_$rf]))}]
    }
  }
  foreach rf {rise fall} {
    set arrival_max [get_property $port_pin arrival_max_$rf]
    set arrival_min [get_property $port_pin arrival_min_$rf]
    set slack_max [get_property $port_pin slack_max_$rf]
    set slack_min [get_property $port_pin slack_min_$rf]
    set net_late {}
    set net_early {}
    foreach load $loads {
      lappend net_late [expr {[get_property $load arrival_max_$rf] - $arrival_max}]
      lappend net_early [expr {[get_property $load arrival_min_$rf] - $arrival_min}]
    }
    if {[finite $slack_max] && [dict exists $capture_term $clock_name setup]} {
      set required [expr {$arrival_max + $slack_max + [tcl::mathfunc::min {*}$net_late]}]
      set value [expr {([dict get $capture_term $clock_name setup] + [dict get $clock_early $clock_name rise] - $required + $guard)
        / [dict get $check_derate late]}]
      dict set input_arcs $pin_name setup_rising $rf [rounded $value up]
    }
    if {[finite $slack_min] && [dict exists $capture_term $clock_name hold]} {
      set required [expr {$arrival_min - $slack_min + [tcl::mathfunc::max {*}$net_early]}]
      set value [expr {($required - [dict get $clock_late $clock_name rise] - [dict get $capture_term $clock_name hold] + $guard)
        / [dict get $check_derate early]}]
      dict set input_arcs $pin_name hold_rising $rf [rounded $value up]
    }
  }
}

# Input capacitance, early and late
# The cells' pin capacitances are ranges, and the block's early analysis takes
# the low end. write_timing_model gives the late load only, which would delay
# the early edge that a chip's driver puts on the pin.
set input_load {}
foreach port [all_inputs] {
  set loads [port_loads [sta::get_port_pin $port]]
  if {[llength $loads] == 0} {
    continue
  }
  set net [[lindex $loads 0] net]
  dict set input_load [get_full_name $port] [list \
    [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}] [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
}

# Latest and earliest change at the outputs
# Each is taken at the constraints' load, from the clock edge at the clock
# port's loads. A chip timer derates the model's delay arcs as it does any
# cell's, so the values are divided by the constraints' cell derates.
set output_arcs {}
foreach port [all_outputs] {
  set pin_name [get_full_name $port]
  set port_pin [sta::get_port_pin $port]
  set clocks [launch_clocks $port_pin]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock_name [lindex $clocks 0]
  set guard [dict get $clock_guard $clock_name]
  foreach rf {rise fall} {
    set latest [get_property $port_pin arrival_max_$rf]
    set earliest [get_property $port_pin arrival_min_$rf]
    if {![finite $latest] || ![finite $earliest]} {
      continue
    }
    dict set output_arcs $pin_name clock $clock_name
    dict set output_arcs $pin_name $rf late [expr {($latest - [dict get $clock_late $clock_name rise] + $guard)
      / [dict get $cell_derate late]}]
    dict set output_arcs $pin_name $rf early [expr {($earliest - [dict get $clock_early $clock_name rise] - $guard)
      / [dict get $cell_derate early]}]
    dict set output_arcs $pin_name $rf load_late [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    dict set output_arcs $pin_name $rf load_early [expr {[sta::port_ext_pin_cap $port min] * 1e15}]
  }
}

# Clock tree path arcs
# The insertion delay spans the register clock pins, earliest early arrival to
# latest late arrival, from the clock edge at the clock port's loads. These arcs
# serve latency reports, which apply no derate.
set tree_arcs {}
foreach {clock_name port_name} $clock_port {
  set pins [all_registers -clock $clock_name -clock_pins]
  foreach rf {rise fall} {
    set early {}
    set late {}
    foreach pin $pins {
      set value [get_property $pin arrival_min_$rf]
      if {[finite $value]} {
        lappend early $value
      }
      set value [get_property $pin arrival_max_$rf]
      if {[finite $value]} {
        lappend late $value
      }
    }
    if {[llength $early] == 0 || [llength $late] == 0} {
      puts "FAIL clock $clock_name reaches no register clock pin"
      exit 1
    }
    set guard [dict get $clock_guard $clock_name]
    dict set tree_arcs $port_name min $rf [rounded [expr {[tcl::mathfunc::min {*}$early] - [dict get $clock_early $clock_name $rf] + $guard}] up]
    dict set tree_arcs $port_name max $rf [rounded [expr {[tcl::mathfunc::max {*}$late] - [dict get $clock_late $clock_name $rf] - $guard}] down]
  }
  puts [format "views: %s reaches %d register clock pins" $clock_name [llength $pins]]
}

# Write the tool's model as the skeleton
# write_timing_model sets the derates, port loads and port delays aside and
# keeps one arc per output, built from the latest path. Its pins, buses, load
# axes and output slews are kept, and every value is replaced. It runs last
# because the port loads are missing from the parasitics that it reduces,
# which makes the session's later arrivals at the outputs too early.
set skeleton_file $views/$model_name.skeleton.lib
write_timing_model -library_name $model_name -cell_name pdaf_wsched $skeleton_file
set source [open $skeleton_file]
set skeleton [split [read $source] "\n"]
close $source
file delete $skeleton_file

# Match the skeleton's arcs with the block's figures
set pin_name ""
set skeleton_arcs {}
set output_capacitance {}
foreach line $skeleton {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set pin_name [expr {$kind eq "pin" ? $name : ""}]
    continue
  }
  if {$pin_name ne "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> value]} {
    dict set output_capacitance $pin_name $value
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    set related_pin $related
  }
  if {[regexp {timing_type : (\w+);} $line -> type] && ![string match *clock_tree_path $type]} {
    dict lappend skeleton_arcs $pin_name [list $type $related_pin]
  }
}
set failed 0
foreach {pin_name pin_arcs} $skeleton_arcs {
  foreach arc $pin_arcs {
    lassign $arc type clock_name
    if {$type eq "rising_edge"} {
      set found [dict exists $output_arcs $pin_name]
      set clock_found [expr {$found ? [dict get $output_arcs $pin_name clock] : ""}]
    } else {
      set found [dict exists $input_arcs $pin_name $type]
      set clock_found [expr {$found ? [dict get $input_clock $pin_name] : ""}]
    }
    if {!$found} {
      set reason [expr {[dict exists $no_window $pin_name] ? [dict get $no_window $pin_name] : "not timed in the block"}]
      puts "views: no $type arc at $pin_name ($reason)"
    } elseif {$clock_found ne $clock_name} {
      puts "FAIL $pin_name: the tool's $type arc is on $clock_name, the block's paths on $clock_found"
      set failed 1
    }
  }
}
foreach {pin_name checks} $input_arcs {
  foreach type [dict keys $checks] {
    if {[lsearch -exact -index 0 [expr {[dict exists $skeleton_arcs $pin_name] ? [dict get $skeleton_arcs $pin_name] : {}}] $type] < 0} {
      puts "FAIL $pin_name: the block times $type, and the tool wrote no arc"
      set failed 1
    }
  }
}
foreach pin_name [dict keys $output_arcs] {
  if {![dict exists $skeleton_arcs $pin_name]} {
    puts "FAIL $pin_name: the block times it, and the tool wrote no arc"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

# Value of a one-axis table at a load, linear between points and beyond the ends
proc table_value {axis values load} {
  set count [llength $axis]
  set index 0
  while {$index < $count - 2 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Rewrite one timing group of the skeleton for the early or late library
# An arc without the block's figure is left out.
proc timing_group {lines pin_name side} {
  global input_arcs output_arcs tree_arcs output_capacitance
  regexp {timing_type : (\w+);} [join $lines "\n"] -> type
  if {$type in {setup_rising hold_rising} && ![dict exists $input_arcs $pin_name $type]} {
    return {}
  }
  if {$type eq "rising_edge" && ![dict exists $output_arcs $pin_name]} {
    return {}
  }
  set result {}
  set axis {}
  foreach line $lines {
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table]} {
      set rf [string map {_constraint "" cell_ "" _transition ""} $table]
    }
    if {[regexp {index_1\("([^"]*)"\)} $line -> numbers]} {
      set axis [split [string map {" " ""} $numbers] ,]
    }
    if {[regexp {^(\s*)values\("([^"]*)"\);} $line -> space numbers]} {
      switch $type {
        setup_rising - hold_rising {
          set numbers [dict get $input_arcs $pin_name $type $rf]
        }
        min_clock_tree_path {
          set numbers [dict get $tree_arcs $pin_name min $rf]
        }
        max_clock_tree_path {
          set numbers [dict get $tree_arcs $pin_name max $rf]
        }
        rising_edge {
          if {$table in {cell_rise cell_fall}} {
            set old [split $numbers ,]
            set load [expr {[dict get $output_arcs $pin_name $rf load_$side] + [dict get $output_capacitance $pin_name]}]
            set shift [expr {[dict get $output_arcs $pin_name $rf $side] - [table_value $axis $old $load]}]
            set direction [expr {$side eq "late" ? "up" : "down"}]
            set numbers [join [lmap value $old {rounded [expr {$value + $shift}] $direction}] ,]
          }
        }
        default {
          error "$pin_name: timing type $type is not handled"
        }
      }
      set line "${space}values(\"$numbers\");"
    }
    lappend result $line
  }
  return $result
}

# Write the early and late libraries
# One Liberty arc gives a chip timer one value for both its early and late
# analysis, so the model is a pair of libraries for each corner and mode, read
# as the minimum and maximum library of the corner.
foreach side {early late} {
  set result {}
  set group {}
  set depth 0
  set pin_name ""
  foreach line $skeleton {
    if {[llength $group] > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend result {*}[timing_group $group $pin_name $side]
        set group {}
      }
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {[regexp {^\s*library\s*\(} $line]} {
      set line "library (${model_name}_$side) \{"
    }
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      set pin_name [expr {$kind eq "pin" ? $name : ""}]
    }
    lappend result $line
    if {$pin_name ne "" && [dict exists $input_load $pin_name] && [regexp {^(\s*)capacitance : } $line -> space]} {
      lassign [dict get $input_load $pin_name] low high
      foreach rf {rise fall} {
        lappend result [format "%s%s_capacitance_range (%.4f, %.4f);" $space $rf $low $high]
      }
    }
  }
  dict set library_text $side [join $result "\n"]
}
