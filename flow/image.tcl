set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps, rails and rows hide the cells at this size.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false

# A routed level shows its signal wires over the cells.
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) eq "1"} {
    gui::set_display_controls "Layers/*" visible true
}

# Offscreen, save_image needs an explicit area.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
# The longer side of the picture is 800 pixels: the scale is set in microns a pixel, because a
# width rounded to whole pixels can leave the height at 799.
set longer [expr {max([$die dx], [$die dy])}]
set resolution [expr {[ord::dbu_to_microns $longer] / 800.0}]
set width [expr {[ord::dbu_to_microns [$die dx]] / $resolution}]

# Cells narrower than a few pixels are not drawn, so a wide die shows its placement density.
if {$width / [ord::dbu_to_microns [$die dx]] < 4} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area $area -resolution $resolution [file normalize $::env(IMAGE_FILE)]
