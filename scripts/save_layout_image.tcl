# Layout picture of a database

read_db $::env(DESIGN_ODB)
set image $::env(IMAGE)

# Scale the picture to about 2,400 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2400.0}]

gui::show "
  gui::fit
  gui::set_display_controls {*} visible true
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M4} visible true
  gui::set_display_controls {Layers/M5} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  catch {gui::set_display_controls {Misc/Rows} visible false}
  catch {gui::set_display_controls {Rows/*} visible false}
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $image
" false
puts "saved $image"
