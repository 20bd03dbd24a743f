# Placement picture of one level

read_db $::env(IMAGE_ODB)

# save_image needs an explicit area when run without a window
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 2] / 800.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# cells and macros, then the grid above them
gui::set_display_controls "Layers/M*" visible false
gui::set_display_controls "Layers/V*" visible false
gui::set_display_controls "Layers/M4" visible true
save_image -area $area -resolution $resolution $::env(IMAGE_DIR)/placement.png

gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/V8" visible true
save_image -area $area -resolution $resolution $::env(IMAGE_DIR)/grid.png

exit
