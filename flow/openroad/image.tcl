# ------------------------------------------------------------------------------
# image.tcl   Layout picture of the placed level
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}

read_db $build/6_detail_place.odb

# Display
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Picture
# Under the offscreen Qt platform save_image fails unless it is given an
# area, so it gets the die's box.
set die [[ord::get_db_block] getDieArea]
set area [list \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 900 $build/6_detail_place.png
exit
