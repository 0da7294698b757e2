# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps, and the supply pins on M8 and M9. The M6 straps are
# cut back to the logic afterwards by pdn_trim.tcl.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M8 straps sit in the gaps between M6 pairs (both repeat every 5.4 um),
# so each stack from M5 clears the M6 strap of the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 16.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 2.0
# Join the M1 and M2 rails every 0.54 um instead of at the 36 nm cut pitch.
# The full rail overlap put 4.46 million cuts in the grid, and the detailed
# router keeps a copy of every one near each worker it has finished.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run parallel, so M8 is reached by via stacks from M5 that leave
# only pads on M6 and M7. The cut pitches keep the V6 and V8 arrays at the
# deck's spacing, which the default arrays break. Eight rows keep each M6 pad
# 0.6 um tall, since the deck allows M6 at most 0.64 um across its direction.
# The cap also gives V6 and V7 equal rows: a 21st row of V7 under 20 of V6
# left the end cuts without their M7 enclosure (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grids: the core M5 straps cross each bank and land on its M4 rails
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M5}

# Join the M5 straps over each bank to M8 by narrow stacks. Fed only from
# outside the bank, 42 um of 0.12 um M5 (about 160 ohms) drops over 10%.
# Four cut rows keep each M6 pad to about six east-west tracks.
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
