# Clock tree picture of a database

read_db $::env(DESIGN_ODB)
set image $::env(IMAGE)

# Scale the picture to about 2,400 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2400.0}]

# Show the banks and highlight the tree's cells by level
gui::show "
  gui::fit
  gui::set_display_controls {*} visible true
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  catch {gui::set_display_controls {Rows/*} visible false}
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Inst -name clk_trunk* -highlight 0
  select -type Inst -name clk_region* -highlight 1
  select -type Inst -name *_leaf_* -highlight 2
  select -type Inst -name clk_leaf_* -highlight 3
  save_image -resolution $resolution $image
" false
puts "saved $image"
