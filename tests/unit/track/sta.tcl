# Track unit trial timing

set root [file normalize [file join [file dirname [info script]] ../../..]]
set out $root/build/track

set lef_dir /opt/orfs/flow/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $out/lib/*.lib] {
  read_liberty $lib
}
read_verilog $out/pdaf_track.v
link_design pdaf_track

# Core clock at the slow corner
# The ASAP7 libraries count time in picoseconds and capacitance in femtofarads.
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs

# Report the mapped netlist as written
puts "timing: synthesized netlist"
report_wns -digits 1
report_tns -digits 1

# Buffer high fanout nets and size gates, without placement or wires
# The synthesized netlist has no buffer trees, so its slack is set by fanout alone until they are built.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -skip_pin_swap
puts "timing: after buffering and sizing"
report_wns -digits 1
report_tns -digits 1

# Separate register paths from the reset input
# Inside the block rst comes from a register through its own buffer tree, so its paths here only bound that tree.
set registers [all_registers -clock_pins]
puts "timing: register to register"
report_checks -path_delay max -from $registers -to [all_registers -data_pins] -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
report_checks -path_delay max -from $registers -to [all_registers -data_pins] -format full -digits 1
puts "timing: from the reset input"
report_checks -path_delay max -from [get_ports rst] -format end -digits 1
report_design_area
