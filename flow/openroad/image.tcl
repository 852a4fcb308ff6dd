# ------------------------------------------------------------------------------
# image.tcl   Layout picture of a level's checkpoint
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}

# STAGE names the checkpoint, the detailed placement by default.
set stage 6_detail_place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_db $build/$stage.odb

# Display
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Spare clusters
select -type Inst -name spare_* -highlight 1

# Picture
# Under the offscreen Qt platform save_image fails unless it is given an
# area, so it gets the die's box.
set die [[ord::get_db_block] getDieArea]
set area [list \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 480 $build/$stage.png
exit
