# Layout picture of a database

read_db $::env(DESIGN_ODB)
set image $::env(IMAGE)

# Scale the picture to about 2,400 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2400.0}]

# Show M4 and M5 over the cells, or with CLOCK_TREE=1 only the banks and
# the clock tree's cells, highlighted by level
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"} {
  set view {
    gui::set_display_controls {Instances/StdCells/*} visible false
    select -type Inst -name clk_trunk* -highlight 0
    select -type Inst -name clk_region* -highlight 1
    select -type Inst -name *_leaf_* -highlight 2
    select -type Inst -name clk_leaf_* -highlight 3
  }
} else {
  set view {
    gui::set_display_controls {Layers/M4} visible true
    gui::set_display_controls {Layers/M5} visible true
    gui::set_display_controls {Misc/Instances/*} visible false
  }
}
gui::show "
  gui::fit
  gui::set_display_controls {*} visible true
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  catch {gui::set_display_controls {Heat Maps/*} visible false}
  catch {gui::set_display_controls {Misc/Module view} visible false}
  gui::set_display_controls {Instances/Physical/*} visible false
  catch {gui::set_display_controls {Misc/Rows} visible false}
  catch {gui::set_display_controls {Rows/*} visible false}
  gui::set_display_controls {Misc/Scale bar} visible true
  $view
  save_image -resolution $resolution $image
" false
puts "saved $image"
