# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macro row, rate buffers, taps, regions, pins
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/2_scan_swap.odb
read_liberties slow
read_mode_sdc func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# =============================================================================
# Macros by role
# =============================================================================

set row_macros  {}
set rate_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {[regexp {u_row_([ab])([0-9]+)} $name -> row column]} {
            # Row buffers A and B of one column range stand side by side.
            lappend row_macros [list [format "0 %02d %s" $column $row] $inst]
        } elseif {[regexp {g_engine\\?\[([0-9]+)\\?\]} $name -> engine]} {
            lappend row_macros [list [format "1 %02d" $engine] $inst]
        } else {
            error "fakeram_256x128 $name has no place in the macro row"
        }
    } elseif {$master eq "fakeregfile_128x64"} {
        if {![regexp {g_engine\\?\[([0-9]+)\\?\]} $name -> engine]} {
            error "fakeregfile_128x64 $name belongs to no engine"
        }
        lappend rate_macros [list [format "%02d" $engine] $inst]
    }
}
set row_macros  [lmap entry [lsort -index 0 $row_macros]  { lindex $entry 1 }]
set rate_macros [lmap entry [lsort -index 0 $rate_macros] { lindex $entry 1 }]
set engine_count [llength $rate_macros]
puts "floorplan: [llength $row_macros] row macros, $engine_count rate buffers"

set ram_master  [[lindex $row_macros 0] getMaster]
set ram_width   [expr {[$ram_master getWidth]  / double($dbu)}]
set ram_height  [expr {[$ram_master getHeight] / double($dbu)}]
set rate_master [[lindex $rate_macros 0] getMaster]
set rate_width  [expr {[$rate_master getWidth]  / double($dbu)}]
set rate_height [expr {[$rate_master getHeight] / double($dbu)}]

# =============================================================================
# Core size
# =============================================================================

# Standard cells and macros of the scan netlist; the taps are added by
# measuring them on a first outline and sizing again.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
}

proc core_size {used_area} {
    set area   [expr {$used_area / $::core_utilization}]
    set rows   [expr {int(round(sqrt($area / $::core_aspect) / $::row_height))}]
    set height [expr {$rows * $::row_height}]
    set sites  [expr {int(round($area / $height / $::site_width))}]
    return [list [expr {$sites * $::site_width}] $height]
}

# =============================================================================
# Outline, macros, blockages and taps
# =============================================================================

# Places a macro with its pins on the tracks. The snap can carry it past
# the core edge, and then it steps back into the core a track at a time.
proc place_macro_on_tracks {inst x y orient} {
    set core [$::block getCoreArea]
    for {set tries 0} {$tries < 20} {incr tries} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $::macro_track_step}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $::macro_track_step}]
        } else {
            return
        }
    }
    error "[$inst getName] finds no place on the tracks inside the core"
}

# Two facing columns flush with the south edge: the first column, two
# high, with its pins to the east, the second with its pins to the west.
# Returns the block's box and the channel between the columns.
proc place_rate_columns {column_west column_east core_x1 core_y0 row_y} {
    if {$column_east > $core_x1 - $::writer_strip} {
        error "rate-buffer columns leave [format %.2f [expr {$core_x1 - $column_east}]] um for the frame writer"
    }
    set rate_top [expr {$core_y0 + 2 * $::rate_height}]
    if {$rate_top > $row_y - $::row_height} {
        error "rate-buffer columns reach [format %.2f $rate_top] um, above the macro row at [format %.2f $row_y] um"
    }
    set index 0
    foreach inst $::rate_macros {
        set column [expr {$index / 2}]
        set level  [expr {1 - $index % 2}]
        set y [expr {$core_y0 + $level * $::rate_height}]
        if {$column == 0} {
            place_macro_on_tracks $inst $column_west $y R180
        } else {
            place_macro_on_tracks $inst [expr {$column_east - $::rate_width}] $y MX
        }
        $inst setPlacementStatus FIRM
        incr index
    }
    set channel_x0 [expr {$column_west + $::rate_width}]
    set channel_x1 [expr {$column_east - $::rate_width}]
    return [list [list $column_west $core_y0 $column_east $rate_top] [list $channel_x0 $core_y0 $channel_x1 $rate_top]]
}

# One column east of the macro row, from the north edge down, engine 0
# lowest and so nearest the band. The column stands a gap from the row's
# last macro, whose east edge has no pins, and turns its own pins east.
# The memories stand a gap apart, because each is moved onto its pin
# tracks after it is placed.
proc place_rate_corner {row_end core_x1 core_y1 row_y} {
    set column_x0 [expr {ceil(($row_end + $::rate_corner_gap) / $::site_width) * $::site_width}]
    set column_x1 [expr {$column_x0 + $::rate_width}]
    if {$column_x1 > $core_x1 - $::writer_strip_corner} {
        error "rate-buffer column leaves [format %.2f [expr {$core_x1 - $column_x1}]] um for the frame writer"
    }
    set count [llength $::rate_macros]
    set index 0
    foreach inst $::rate_macros {
        set y [expr {$core_y1 - ($count - $index) * ($::rate_height + $::rate_stack_gap) + $::rate_stack_gap}]
        place_macro_on_tracks $inst $column_x0 $y MY
        $inst setPlacementStatus FIRM
        incr index
    }
    set column_y0 [expr {$core_y1 - $count * ($::rate_height + $::rate_stack_gap) + $::rate_stack_gap}]
    return [list [list $column_x0 $column_y0 $column_x1 $core_y1] {}]
}

proc build_floorplan {core_width core_height} {
    global block dbu
    set core_x0 $::core_margin_x
    set core_y0 $::core_margin_y
    set core_x1 [expr {$core_x0 + $core_width}]
    set core_y1 [expr {$core_y0 + $core_height}]
    initialize_floorplan \
        -die_area  [list 0 0 [expr {$core_x1 + $::core_margin_x}] [expr {$core_y1 + $::core_margin_y}]] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
        -site $::site_name
    source $::platform_dir/openRoad/make_tracks.tcl

    # Macro row: back-to-back pairs along the north edge, the first of each
    # pair with its pins to the west, the second to the east, both mirrored
    # in y so that clock and control pins sit at the south end.
    set row_y [expr {$core_y1 - $::ram_height}]
    set x [expr {$core_x0 + $::channel_single}]
    set channels [list [list $core_x0 $x]]
    set count [llength $::row_macros]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $::row_macros $index]
        set first [expr {$index % 2 == 0}]
        if {$first} {
            set last_unit_x $x
        }
        set orient [expr {$first ? "MX" : "R180"}]
        place_macro_on_tracks $inst $x $row_y $orient
        $inst setPlacementStatus FIRM
        set x [expr {$x + $::ram_width}]
        if {!$first && $index < $count - 1} {
            lappend channels [list $x [expr {$x + $::channel_shared}]]
            set x [expr {$x + $::channel_shared}]
        }
    }
    set row_end $x
    if {$count % 2 == 0} {
        # The last pair faces east into a channel of its own.
        lappend channels [list $row_end [expr {$row_end + $::channel_single}]]
        set row_end [expr {$row_end + $::channel_single}]
    }
    if {$row_end > $core_x1} {
        error "macro row needs [format %.2f [expr {$row_end - $core_x0}]] um of a [format %.2f $core_width] um core"
    }

    switch $::rate_layout {
        columns {
            # Rate buffers: two facing columns flush with the south edge,
            # under the last engine macros, with the frame writer's strip
            # east of them.
            set column_west $last_unit_x
            set column_east [expr {$column_west + 2 * $::rate_width + $::rate_column_gap}]
            lassign [place_rate_columns $column_west $column_east $core_x1 $core_y0 $row_y] rate rate_channel
        }
        band {
            # The same facing columns, set back from the east edge by the
            # frame writer's strip, so that they start under the last
            # engine macro's pair.
            set column_east [expr {$core_x1 - $::writer_strip}]
            set column_east [expr {floor($column_east / $::site_width) * $::site_width}]
            set column_west [expr {$column_east - 2 * $::rate_width - $::rate_column_gap}]
            if {$column_west > $last_unit_x + $::ram_width} {
                error "rate-buffer columns start east of the last engine macro"
            }
            lassign [place_rate_columns $column_west $column_east $core_x1 $core_y0 $row_y] rate rate_channel
        }
        corner {
            # One column east of the macro row, from the north edge down,
            # pins to the east where the frame writer lies.
            lassign [place_rate_corner $row_end $core_x1 $core_y1 $row_y] rate rate_channel
        }
        default {
            error "unknown rate-buffer layout $::rate_layout"
        }
    }

    # Channels admit read registers, pin buffers, hold buffers and taps only
    # up to a density, so the placer can't fill them with other logic.
    foreach channel $channels {
        create_blockage -region [list [lindex $channel 0] $row_y [lindex $channel 1] $core_y1] -max_density $::channel_density
    }
    if {[llength $rate_channel]} {
        create_blockage -region $rate_channel -max_density $::channel_density
    }

    # Channel mouths and the pass above the rate-buffer columns take the
    # channels' density too. Every net of a channel leaves it there, under
    # the macro row, where the macros leave only M6 running east-west.
    foreach channel $channels {
        lassign $channel x0 x1
        set x0 [expr {max($core_x0, $x0 - $::mouth_margin)}]
        set x1 [expr {min($core_x1, $x1 + $::mouth_margin)}]
        create_blockage -region [list $x0 [expr {$row_y - $::mouth_depth}] $x1 $row_y] -max_density $::channel_density
    }
    lassign $rate rate_x0 rate_y0 rate_x1 rate_y1
    if {$rate_y1 < $row_y} {
        create_blockage -region [list $rate_x0 $rate_y1 $rate_x1 $row_y] -max_density $::channel_density
    }

    tapcell \
        -distance $::tap_distance \
        -tapcell_master $::tap_master \
        -endcap_master $::tap_master \
        -halo_width_x $::macro_halo \
        -halo_width_y $::macro_halo

    set ::geometry [dict create \
        core [list $core_x0 $core_y0 $core_x1 $core_y1] \
        row_y $row_y row_end $row_end channels $channels \
        rate $rate rate_channel $rate_channel]
}

proc clear_floorplan {} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    foreach blockage [$::block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach row [$::block getRows] {
        odb::dbRow_destroy $row
    }
}

proc used_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set area [expr {$area + [inst_area $inst]}]
    }
    return $area
}

# The outline was sized on the netlist of the RTL freeze and stays, so a
# later netlist starts below the sizing utilization.
if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
    build_floorplan $core_width $core_height
} else {
    lassign [core_size [expr {$cell_area + $macro_area}]] core_width core_height
    build_floorplan $core_width $core_height
    lassign [core_size [used_area]] core_width core_height
    clear_floorplan
    build_floorplan $core_width $core_height
}

set utilization [expr {[used_area] / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height [expr {100 * $utilization}]]

# =============================================================================
# Logic regions
# =============================================================================

# Units from west to east; a unit's region width follows its cell area.
set units [list fifo {u_pixel_fifo.*} renderer {u_renderer.*}]
for {set engine 0} {$engine < $engine_count} {incr engine} {
    lappend units engine$engine "g_engine\\\[$engine\\\].u_slice_engine.*"
}
lappend units writer {u_frame_writer.*}

# Cells on a macro's data, address or control net stay free of the
# regions, so that read registers and pin buffers can sit in the channel
# beside their macro. Clock and reset nets are far larger than these.
# With read_registers_in_units set, a register that reads a macro joins
# its unit instead, beside the logic that it feeds.
proc on_macro_net {inst} {
    set reader_joins [expr {$::read_registers_in_units && [[$inst getMaster] isSequential]}]
    foreach iterm [$inst getITerms] {
        if {$reader_joins && [$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# Synthesis names registers by their unit but not the gates between them,
# so every gate joins the unit of the nearest named cell, found by a
# breadth-first walk over nets of up to 16 pins. Named cells of the other
# modules join no unit and stop the walk.
proc unit_labels {units} {
    set labels {}
    set queue {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [plain_name $inst]
        if {![string match *.* $name]} {
            continue
        }
        set label free
        foreach {unit pattern} $units {
            if {[string match $pattern $name]} {
                set label $unit
            }
        }
        dict set labels $inst $label
        lappend queue $inst
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set label [dict get $labels $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {![dict exists $labels $neighbour] && [[$neighbour getMaster] getType] eq "CORE"} {
                        dict set labels $neighbour $label
                        lappend next $neighbour
                    }
                }
            }
        }
        set queue $next
    }
    return $labels
}

proc unit_members {unit} {
    set members {}
    set area 0.0
    dict for {inst label} $::labels {
        if {$label ne $unit} {
            continue
        }
        set area [expr {$area + [inst_area $inst]}]
        if {![on_macro_net $inst]} {
            lappend members $inst
        }
    }
    return [list $area $members]
}

proc make_region {name box members} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return $region
}

lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set row_y [dict get $geometry row_y]
lassign [dict get $geometry rate] rate_x0 rate_y0 rate_x1 rate_top
set band_top [expr {$row_y - $macro_halo}]

set labels [unit_labels $units]
set unit_areas {}
set total_area 0.0
foreach {name pattern} [lrange $units 0 end-2] {
    lassign [unit_members $name] area members
    dict set unit_areas $name [list $area $members]
    set total_area [expr {$total_area + $area}]
}

set regions [open $flow_build/reports/regions.txt w]
puts $regions [format "%-10s %9s %9s %9s %9s %10s %8s" region x0 y0 x1 y1 cell_um2 members]
set x $core_x0
foreach {name pattern} [lrange $units 0 end-2] {
    lassign [dict get $unit_areas $name] area members
    set width [expr {($rate_x0 - $core_x0) * $area / $total_area}]
    set x_end [expr {round(($x + $width) / $site_width) * $site_width}]
    set box [list $x $core_y0 $x_end $band_top]
    make_region $name $box $members
    puts $regions [format "%-10s %9.3f %9.3f %9.3f %9.3f %10.1f %8d" $name {*}$box $area [llength $members]]
    set x $x_end
}
# The frame writer lies east of the rate buffers in the band, or with a
# corner column, in the strip beside it up to the north edge.
lassign [unit_members writer] area members
if {$rate_layout eq "corner"} {
    set box [list $rate_x0 $core_y0 $core_x1 $core_y1]
} else {
    set box [list $rate_x1 $core_y0 $core_x1 $band_top]
}
make_region writer $box $members
puts $regions [format "%-10s %9.3f %9.3f %9.3f %9.3f %10.1f %8d" writer {*}$box $area [llength $members]]
close $regions

# Each cell's unit, for the placement picture
set unit_file [open $flow_build/reports/unit_labels.txt w]
dict for {inst label} $labels {
    puts $unit_file "[$inst getName] $label"
}
close $unit_file

# =============================================================================
# Pins
# =============================================================================

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}

set die_width  [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]

# West: pixel port centred on the FIFO region; east: frame-memory port
# centred below the macro row.
set band_middle [expr {($core_y0 + $band_top) / 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides west]] \
    -region left:[expr {$band_middle - $pin_span}]-[expr {$band_middle + $pin_span}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides east]] \
    -region right:[expr {$band_middle - $pin_span}]-[expr {$band_middle + $pin_span}]

# South: slots along the edge, as fractions of the die width.
set south_groups [dict create \
    px_clk   {px_clk} \
    px_rst_n {px_rst_n} \
    apb      {apb_* } \
    core     {core_clk scan_clk core_rst_n} \
    test     {test_mode scan_en occ_two_pulses scan_in* scan_out*} \
    fm_clk   {fm_clk} \
    fm_rst_n {fm_rst_n}]
dict for {slot span} $pin_south_slots {
    lassign $span from to
    set_io_pin_constraint -pin_names [port_names [dict get $south_groups $slot]] \
        -region bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -exclude top:*

# =============================================================================
# Checks and database
# =============================================================================

check_macros
check_constrained $flow_build/reports/floorplan_check_setup.txt
report_design_area

write_db $flow_build/3_floorplan.odb
write_def $flow_build/3_floorplan.def
