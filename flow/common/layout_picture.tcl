read_db $::env(PICTURE_DB)

# placement view: macros, cells and pins, without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Headless, save_image needs an explicit area. A margin of 2% keeps the edge pins in view.
# The GUI leaves out cells under a few pixels, so the image is drawn at 0.2 um a pixel
# and scaled down afterwards.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set margin [expr {0.02 * max($width, $height)}]
set area [list [expr {-$margin}] [expr {-$margin}] [expr {$width + $margin}] [expr {$height + $margin}]]
save_image -area $area -resolution 0.2 $::env(PICTURE_FILE)
exit
