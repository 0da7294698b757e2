# Routing settings

# Give the clock trunk double spacing, since its long runs set the balance
# between the 64 regions. M2 to M7 allow only rectangles, so a double-width
# wire that ends on a via is a violation that detailed routing never clears.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "routing: clock_trunk rule on $trunk_nets nets"

# Send more wiring up to M4 to M7. Run 5's detailed routing kept 6,558
# violations after three passes, nearly all on M2 and M3 (1,720 end-of-line
# keep-outs on M2, 900 spacing on M3), while M5 to M7 carried 16% of the wire.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Repair hold after global routing to 15 ps. Run 8's FF hold moved from
# +10.8 ps on global routes to -0.6 ps on the ECO stage's extraction, a
# shift of 11.4 ps. A margin of 20 ps on run 9's tree found 8,485 endpoints
# to repair and had not finished after 80 minutes at 4 threads.
set ::env(HOLD_SLACK_MARGIN) 15
