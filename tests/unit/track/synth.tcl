# Track unit trial synthesis

yosys -import

set root [file normalize [file join [file dirname [info script]] ../../..]]
set out $root/build/track
set seq_lib $out/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [glob $out/lib/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_*.lib]

# Read the unit
set sources {}
foreach name {pdaf_pkg pdaf_track_multiplier pdaf_track_divider pdaf_track_curve pdaf_track_fit pdaf_track_reorder pdaf_track_filter pdaf_track} {
  lappend sources $root/rtl/$name.sv
}
read_slang {*}$sources --top pdaf_track
hierarchy -top pdaf_track
chformal -remove

# Map to ASAP7 LVT at the slow corner
# Map adders to parallel-prefix carries instead of ripple chains
synth -top pdaf_track -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top pdaf_track -run check:
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L {*}$dont_use

# Keep the flop library out of ABC, which crashes on it
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1176 {*}$liberty_args {*}$dont_use
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Report and write the netlist
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
write_verilog -noattr $out/pdaf_track.v
write_verilog $out/pdaf_track_attributes.v
