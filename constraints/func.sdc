# pdaf_wsched functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Limit clock slew
# 85 ps at the slow corner alone does not hold the register clock pins to
# the 60 ps that sign-off allows at the typical corner: on run 14 a gated
# leaf gave 80.1 ps at SS and 60.2 ps at TT. The ECO stage checks TT itself.
set_max_transition -clock_path 85 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Hold test_mode and scan_en at 0 in sign-off only. The flow reads this file with both
# free, so that it also repairs the scan shift paths and the reset bypass.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {res_valid res_data*}]
set_load 5 [get_ports {ph_ready dsc_ready ring_out_valid ring_out_data* scan_out*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Phase stream
set phase_inputs [get_ports {ph_valid ph_data* ph_row* ph_col*}]
set_input_delay {*}$core_clock -max 470 $phase_inputs
set_input_delay {*}$core_clock -min 0 $phase_inputs
set_output_delay {*}$core_clock -max 470 [get_ports ph_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ph_ready]

# Descriptors
set descriptor_inputs [get_ports {dsc_valid dsc_data*}]
set_input_delay {*}$core_clock -max 470 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 470 [get_ports dsc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports dsc_ready]

# Results
set result_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core_clock -max 640 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 640 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports at rest
# Chains 0 to 7 run on clk and chain 8 on ring_clk. The enable fans out to both domains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 300 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 300 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_clock -max 300 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous to both clocks. Each pin clears the
# stages of its reset synchronizers and sets their reset registers at once.
# Bound the pin to those flops instead of a budget, and drop hold. The bound
# names the flops because the flow leaves test_mode free, and the shift-mode
# bypass from the pins to the reset nets is timed by the shift constraints
# instead. The paths on from the reset registers' set pins through the
# handshake port registers' clear pins pass preset and clear arcs, which the
# timer leaves out, so a bound on them matches no path;
# scripts/check_reset_ports.tcl measures them.
set reset_ports [get_ports {rst_n ring_rst_n}]
set reset_flop_pins [get_pins {u_core_reset/stage1*/D u_core_reset_ring/stage1*/D u_ring_reset/stage1*/D
  u_core_reset/*/RESETN u_core_reset_ring/*/RESETN u_ring_reset/*/RESETN
  u_core_reset/*/SETN u_core_reset_ring/*/SETN u_ring_reset/*/SETN}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_flop_pins
set_false_path -hold -from $reset_ports -to $reset_flop_pins

# Crossings between clk and ring_clk
# The apply and snapshot toggles cross through two-flop synchronizers, and the staging set and
# counter snapshot are held while the other side copies them. Bound every crossing to less than
# one core period so the copy settles before the synchronized toggle arrives, and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Grant loop
# Report the one-cycle loop from the correlators' request registers through bank arbitration
# and the grant return as a group of its own.
set request_registers [get_cells u_corr*/req_*]
group_path -name grant_loop -from $request_registers -to $request_registers

# Scan enable across the clocks, in the flow only
# scan_en carries an input delay on both clocks, so the flow would also time it from clk into the
# ring_clk flops under the 1.0 ns crossing bound, which its fanout tree cannot meet. The enable is
# static in functional mode, where sign-off holds it at 0, so that view is cut in the flow alone.
if {![info exists ::SIGNOFF_MODE]} {
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
