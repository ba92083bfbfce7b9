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
# flow's layers and capacity adjustments. It takes over 20 minutes here, so
# it is drawn only on request (PICTURE_CONGESTION=1); flow/judge_placement.tcl
# writes the layout tool's map in seconds.
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer share} $layer_adjust {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
}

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

    if {CONGESTION} {
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::dump_heatmap Routing OUT/NAME_congestion.csv
        save_image -width WIDTH OUT/NAME_congestion.png
        gui::set_display_controls "Heat Maps/Routing Congestion" visible false
    }
}
# Cells coloured by unit, from the floorplan's labels, with the routing
# hidden so that the memories show as outlines. Repair has since removed
# or renamed some of the labelled cells.
if {[info exists ::env(PICTURE_UNITS)]} {
    set groups [dict create fifo 0 renderer 1 engine0 2 engine1 3 engine2 4 writer 5 free 6]
    set labels [open $::env(PICTURE_UNITS)]
    while {[gets $labels line] >= 0} {
        lassign [split $line " "] inst unit
        if {[[ord::get_db_block] findInst $inst] ne "NULL"} {
            dict lappend unit_cells [dict get $groups $unit] $inst
        }
    }
    close $labels
    append view {
        foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
            gui::set_display_controls "Layers/$layer" visible false
        }
        dict for {group cells} UNIT_CELLS {
            foreach inst $cells {
                gui::highlight_inst $inst $group
            }
        }
        save_image -width WIDTH OUT/NAME_units.png
    }
    set view [string map [list UNIT_CELLS [list $unit_cells]] $view]
}
gui::show [string map [list OUT $out NAME $name WIDTH $width CONGESTION $congestion] $view] false
