# Parasitics read back into OpenSTA with the netlist

foreach name {VIEWS_DIR CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set suffix [dict get {SS slow TT typical FF fast} $corner]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM

# Read the corner's cells and the SRAM
foreach flavour {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib

# Link the netlist and annotate it
read_verilog $views/pdaf_wsched.v
link_design pdaf_wsched
read_spef $views/pdaf_wsched_$suffix.spef
puts "read back: pdaf_wsched_$suffix.spef on pdaf_wsched.v, [llength [get_nets -hierarchical *]] nets"
