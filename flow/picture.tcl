# -----------------------------------------------------------------------------
# picture.tcl : layout picture, density and congestion maps
# -----------------------------------------------------------------------------
# Runs in the open router with QT_QPA_PLATFORM=offscreen, because the
# layout tool draws no pictures.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The congestion map needs a global route of this session's own, with the
# flow's layers and capacity adjustments.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

set out $::env(PICTURE_DIR)
set name $::env(PICTURE_NAME)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1800}]
set view {
    foreach layer {M7 V7 M8 V8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -width WIDTH OUT/NAME.png

    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::dump_heatmap Placement OUT/NAME_density.csv
    save_image -width WIDTH OUT/NAME_density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::dump_heatmap Routing OUT/NAME_congestion.csv
    save_image -width WIDTH OUT/NAME_congestion.png
}
gui::show [string map [list OUT $out NAME $name WIDTH $width] $view] false
