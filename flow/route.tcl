# Routing settings

# Give the clock trunk double width and spacing, since its long runs set the
# balance between the eight taps
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "routing: clock_trunk rule on $trunk_nets nets"
