# Port windows of the block or of its timing model

# Read the model when MODEL is set, else the routed database with its parasitics
if {[info exists ::env(MODEL)]} {
  source [file dirname [info script]]/read_model.tcl
  set source_name model
  set corner $::env(CORNER)
  set mode $::env(MODE)
} else {
  source [file dirname [info script]]/timing_session.tcl
  set source_name block
}
source [file dirname [info script]]/port_pins.tcl

# Time every pin
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Times at every port from the clock edge at the clock source
# An input gives the latest arrival that meets setup and the earliest that
# meets hold, an output its latest and earliest change, each for a rising and
# a falling edge at the port. An input without a clocked input delay gives no
# window: the resets are bounded from the pin inside the block instead.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set inputs 0
set outputs 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS}} {
    continue
  }
  set port_pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  set checks [expr {$direction eq "input" ? {setup hold} : {latest earliest}}]
  set reason ""
  if {$direction eq "input" && [llength [port_loads $port_pin]] == 0} {
    set reason unconnected
  } elseif {[sta::pin_case_logic_value $port_pin] ne "X"} {
    set reason constant
  } elseif {[llength [launch_clocks $port_pin]] == 0} {
    set reason unclocked
  }
  foreach check $checks {
    foreach rf {rise fall} {
      set time INF
      if {$reason eq ""} {
        switch $check {
          setup {
            set slack [get_property $port_pin slack_max_$rf]
            if {[finite $slack]} {
              set time [expr {[get_property $port_pin arrival_max_$rf] + $slack}]
            }
          }
          hold {
            set slack [get_property $port_pin slack_min_$rf]
            if {[finite $slack]} {
              set time [expr {[get_property $port_pin arrival_min_$rf] - $slack}]
            }
          }
          latest {
            set time [get_property $port_pin arrival_max_$rf]
          }
          earliest {
            set time [get_property $port_pin arrival_min_$rf]
          }
        }
      }
      if {[finite $time]} {
        puts [format "port %s %s %s %s %s %s %.3f" $source_name $mode $corner $name $check $rf $time]
      } else {
        puts [format "port %s %s %s %s %s %s none %s" $source_name $mode $corner $name $check $rf \
          [expr {$reason eq "" ? "untimed" : $reason}]]
      }
    }
  }
  incr [expr {$direction eq "input" ? "inputs" : "outputs"}]
}
puts "ports: $source_name $mode $corner, $inputs inputs and $outputs outputs reported"

# Clock arrival at the registers against the model's clock tree path arcs
# The block gives the earliest early and latest late arrival over its
# register clock pins. The model gives its clock pin's arrival plus its
# min_clock_tree_path and max_clock_tree_path arcs, read from its libraries.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port_name [get_full_name [lindex [get_property $clock sources] 0]]
  foreach rf {rise fall} {
    if {$source_name eq "block"} {
      set early {}
      set late {}
      foreach pin [all_registers -clock $clock_name -clock_pins] {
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
        puts "FAIL $clock_name reaches no register clock pin"
        exit 1
      }
      set low [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
    } else {
      set pin [get_pins u_macro/$port_name]
      foreach {bound side type} {low early min_clock_tree_path high late max_clock_tree_path} {
        set source [open $::env(MODEL)_$side.lib]
        set text [read $source]
        close $source
        set pattern "pin\\(\"$port_name\"\\).*?timing_type : $type;.*?cell_$rf\\(scalar\\)\[^\"\]*\"(\[-0-9.\]+)\""
        if {![regexp $pattern $text -> arc]} {
          puts "FAIL no $type cell_$rf arc at $port_name in $::env(MODEL)_$side.lib"
          exit 1
        }
        set arrival [get_property $pin [expr {$side eq "early" ? "arrival_min_$rf" : "arrival_max_$rf"}]]
        set $bound [expr {$arrival + $arc}]
      }
    }
    puts [format "tree %s %s %s %s %s %.3f %.3f" $source_name $mode $corner $clock_name $rf $low $high]
  }
}
