source flow/setup.tcl
read_def $env(IMAGE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# the whole die must be named, or an offscreen picture of this size is not written
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1600 [file normalize $env(IMAGE_FILE)]
