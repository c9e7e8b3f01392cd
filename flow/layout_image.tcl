# Layout picture of the placed design

read_db $::env(IMAGE_ODB)

# Show cells, macros, pins and the M7 bands, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Draw about 360 pixels across
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 360.0}] $::env(IMAGE_PNG)
