# -----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin, macro and scan targets
# -----------------------------------------------------------------------------
# CHECK_STAGE is floorplan (the grid's DEF: starting utilization and
# keep-outs), placed (channel and region densities) or stitched (the routed
# layout, chains required).

source flow/settings.tcl

set stage   $::env(CHECK_STAGE)
set def     $::env(CHECK_DEF)
set failed  0
set results {}

proc result {item ok text} {
    lappend ::results [format "%-6s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failed
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# =============================================================================
# Outline
# =============================================================================

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_aspect  [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set core_aspect_measured [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
result outline_aspect [expr {[near $die_aspect $core_aspect 0.01] && [near $core_aspect_measured $core_aspect 0.01]}] \
    [format "die %.3f x %.3f um (%.4f), core %.3f x %.3f um (%.4f), target %.2f" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_aspect \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_aspect_measured $core_aspect]

# =============================================================================
# Cells
# =============================================================================

set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
set ram_macros  {}
set rate_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram_256x128    { lappend ram_macros $inst }
            fakeregfile_128x64 { lappend rate_macros $inst }
        }
        continue
    }

    # Fill and decap cells take the rows' free space, so they count
    # toward neither utilization nor the cell count.
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[llength $frozen_core] == 2} {
    # A frozen outline is held to its size; the utilization of the
    # netlist at hand is reported.
    lassign $frozen_core frozen_width frozen_height
    result outline_frozen [expr {[near [expr {$core_x1 - $core_x0}] $frozen_width 0.001] && [near [expr {$core_y1 - $core_y0}] $frozen_height 0.001]}] \
        [format "core %.3f x %.3f um, frozen at %.3f x %.3f um (sized at %.0f%%)" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
            $frozen_width $frozen_height [expr {100 * $core_utilization}]]
    lappend results [format "%-6s %-26s %s" INFO utilization [format "%.2f%% of the core" [expr {100 * $utilization}]]]
} elseif {$stage eq "floorplan"} {
    result utilization [near $utilization $core_utilization 0.003] \
        [format "%.2f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} else {
    result utilization [expr {$utilization >= $core_utilization - 0.003}] \
        [format "%.2f%% of the core after placement repairs, from %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result slvt_share [expr {$cells > 0 && $share <= $slvt_share_max}] \
    [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# =============================================================================
# Macros
# =============================================================================

# Legal: inside the core, not overlapping, placed and fixed in place.
set macro_boxes {}
set legal 1
foreach inst [concat $ram_macros $rate_macros] {
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        set legal 0
        lappend results "       [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        lappend results "       [$inst getName] is [$inst getPlacementStatus]"
    }
    foreach {other other_box} $macro_boxes {
        if {[overlap $box $other_box] > 0} {
            set legal 0
            lappend results "       [$inst getName] overlaps $other"
        }
    }
    lappend macro_boxes [$inst getName] $box
}
result macros_legal [expr {$legal && [llength $ram_macros] > 0 && [llength $rate_macros] > 0}] \
    "[llength $ram_macros] fakeram_256x128 and [llength $rate_macros] fakeregfile_128x64, inside the core and apart"

# Mirrored only: the pins stay on a long vertical edge and the clock end
# faces south in the row.
set mirrored 1
foreach inst $ram_macros {
    if {[$inst getOrient] ni {MX R180}} {
        set mirrored 0
        lappend results "       [$inst getName] is [$inst getOrient]"
    }
}
foreach inst $rate_macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        set mirrored 0
        lappend results "       [$inst getName] is [$inst getOrient]"
    }
}
result macro_orientation $mirrored "row macros MX or R180, rate buffers unrotated"

# Row order: renderer columns west to east (A then B of each), then the
# engines in index order, all flush with the north core edge.
proc row_key {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_row_([ab])([0-9]+)} $name -> row column]} {
        return [format "0 %02d %s" $column $row]
    }
    regexp {g_engine\[([0-9]+)\]} $name -> engine
    return [format "1 %02d" $engine]
}
set by_x [lsort -real -index 1 [lmap inst $ram_macros { list $inst [um [[$inst getBBox] xMin]] }]]
set keys [lmap entry $by_x { row_key [lindex $entry 0] }]
# Each macro sits on its pin tracks, so it may stand up to a row below the
# core edge.
set flush 1
foreach entry $by_x {
    set gap [expr {$core_y1 - [um [[[lindex $entry 0] getBBox] yMax]]}]
    if {$gap < -0.001 || $gap > $row_height} {
        set flush 0
    }
}
result macro_row [expr {$keys eq [lsort $keys] && $flush}] \
    "[llength $ram_macros] macros in data-flow order along the north edge"

# Pairs back to back, with 12 um channels between pin edges and 8 um where
# one pin edge faces a channel alone.
set channels {}
set spacing_ok 1
set previous_x1 $core_x0
set index 0
foreach entry $by_x {
    set inst [lindex $entry 0]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set gap [expr {$x0 - $previous_x1}]
    set pins_west [expr {[$inst getOrient] eq "MX"}]
    if {$index % 2 == 1} {
        set expected 0.0
    } elseif {$index == 0} {
        set expected $channel_single
    } else {
        set expected $channel_shared
    }
    if {$index % 2 == 0 && !$pins_west || $index % 2 == 1 && $pins_west} {
        set spacing_ok 0
        lappend results "       [$inst getName] has its pins on the wrong side of its pair"
    }
    if {![near $gap $expected 0.01]} {
        set spacing_ok 0
        lappend results [format "       %.3f um before %s, expected %.1f" $gap [$inst getName] $expected]
    }
    if {$expected > 0} {
        lappend channels [list $previous_x1 $y0 $x0 $y1]
    }
    set previous_x1 $x1
    incr index
}
if {[llength $ram_macros] % 2 == 0} {
    lappend channels [list $previous_x1 $y0 [expr {$previous_x1 + $channel_single}] $y1]
}
result macro_channels $spacing_ok "[llength $channels] channels of $channel_shared um between pairs, $channel_single um alone"

set last_engine [lindex $by_x end 0]
lassign [box_um [$last_engine getBBox]] engine_x0 - engine_x1 -
set rate_x0 [tcl::mathfunc::min {*}[lmap inst $rate_macros { um [[$inst getBBox] xMin] }]]
set rate_x1 [tcl::mathfunc::max {*}[lmap inst $rate_macros { um [[$inst getBBox] xMax] }]]
set columns [lsort -unique -real [lmap inst $rate_macros { um [[$inst getBBox] xMin] }]]
if {$rate_layout eq "corner"} {
    # Rate buffers: one column east of the macro row, from the north edge
    # down, pins to the east, with the frame writer's strip beside it.
    set highest [tcl::mathfunc::max {*}[lmap inst $rate_macros { um [[$inst getBBox] yMax] }]]
    set column_ok [expr {[llength $columns] == 1 && $rate_x0 >= $engine_x1 - 0.001}]
    set column_ok [expr {$column_ok && $core_y1 - $highest >= -0.001 && $core_y1 - $highest <= $row_height}]
    set column_ok [expr {$column_ok && $core_x1 - $rate_x1 >= $writer_strip_corner - 0.001}]
    foreach inst $rate_macros {
        if {[$inst getOrient] ni {MY R180}} {
            set column_ok 0
            lappend results "       [$inst getName] does not face east"
        }
    }
    result rate_columns $column_ok \
        [format "%d rate buffers in one column east of the macro row, %.1f um left for the frame writer" \
            [llength $rate_macros] [expr {$core_x1 - $rate_x1}]]
} else {
    # Rate buffers: two facing columns flush with the south edge, south of
    # the last engine macro.
    set column_ok [expr {[llength $columns] == min(2, [llength $rate_macros])}]
    set lowest [tcl::mathfunc::min {*}[lmap inst $rate_macros { um [[$inst getBBox] yMin] }]]
    set column_ok [expr {$column_ok && [near $lowest $core_y0 0.001]}]
    set column_ok [expr {$column_ok && $rate_x0 < $engine_x1 && $rate_x1 > $engine_x0}]
    foreach inst $rate_macros {
        set west [near [um [[$inst getBBox] xMin]] [lindex $columns 0] 0.001]
        set faces_east [expr {[$inst getOrient] in {MY R180}}]
        if {$west != $faces_east} {
            set column_ok 0
            lappend results "       [$inst getName] does not face the other column"
        }
    }
    result rate_columns $column_ok "[llength $rate_macros] rate buffers in facing columns on the south edge under the last engine"
}

# =============================================================================
# Keep-outs
# =============================================================================

# Channel density: the floorplan's blockage over each channel, and after
# placement the cells that stand in it.
set channel_boxes $channels
if {$rate_layout ne "corner"} {
    set rate_top [tcl::mathfunc::max {*}[lmap inst $rate_macros { um [[$inst getBBox] yMax] }]]
    set west_x1 [tcl::mathfunc::min {*}[lmap inst $rate_macros { um [[$inst getBBox] xMax] }]]
    set east_x0 [tcl::mathfunc::max {*}[lmap inst $rate_macros { um [[$inst getBBox] xMin] }]]
    lappend channel_boxes [list $west_x1 $core_y0 $east_x0 $rate_top]
}

# Cell boxes, once
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend cell_boxes [box_um [$inst getBBox]]
    }
}
proc used_area {area_box} {
    set used 0.0
    foreach box $::cell_boxes {
        set used [expr {$used + [overlap $box $area_box]}]
    }
    return $used
}
if {$stage eq "floorplan"} {
    set covered 0
    foreach channel $channel_boxes {
        foreach blockage [$block getBlockages] {
            set box [box_um [$blockage getBBox]]
            if {[overlap $box $channel] >= 0.99 * [overlap $channel $channel] && [near [$blockage getMaxDensity] $channel_density 0.01]} {
                incr covered
                break
            }
        }
    }
    result channel_keepouts [expr {$covered == [llength $channel_boxes]}] \
        "$covered of [llength $channel_boxes] channels under a $channel_density% partial blockage"
} else {
    set worst 0.0
    foreach channel $channel_boxes {
        set density [expr {100 * [used_area $channel] / [overlap $channel $channel]}]
        set worst [expr {max($worst, $density)}]
        lassign $channel x0 y0 x1 y1
        lappend results [format "       channel %.1f-%.1f um: %.1f%%" $x0 $x1 $density]
    }
    result channel_density [expr {$worst <= $channel_density + 5}] \
        [format "densest channel %.1f%%, keep-out %d%% at global placement" $worst $channel_density]
}

# Region densities, from the regions that the floorplan leaves in the DEF
set region_text {}
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set area_box [box_um $box]
        dict set region_boxes [$region getName] $area_box
        set density [expr {100 * [used_area $area_box] / [overlap $area_box $area_box]}]
        lappend region_text [format "%s %.1f%%" [$region getName] $density]
    }
}
if {$stage eq "floorplan"} {
    result regions [expr {[llength $region_text] >= 4}] "regions [join [dict keys $region_boxes] {, }]"
} else {
    result regions [expr {[llength $region_text] >= 4}] "cell density per region: [join $region_text {, }]"
}

# =============================================================================
# Pins
# =============================================================================

proc side {bterm} {
    set box [box_um [$bterm getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 <= $::die_x0 + 0.01} { return west }
    if {$x1 >= $::die_x1 - 0.01} { return east }
    if {$y0 <= $::die_y0 + 0.01} { return south }
    if {$y1 >= $::die_y1 - 0.01} { return north }
    return inside
}

set row_bottom [tcl::mathfunc::min {*}[lmap inst $ram_macros { um [[$inst getBBox] yMin] }]]
set pin_faults {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set where [side $bterm]
    set expected south
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2 / ($die_x1 - $die_x0)}]
    if {$where ne $expected} {
        lappend pin_faults "$name on $where, expected $expected"
    } elseif {$where eq "east" && $y1 > $row_bottom} {
        lappend pin_faults "$name beside the macro row"
    } elseif {$name eq "px_clk" && $x > 0.2 || $name eq "fm_clk" && $x < 0.8} {
        lappend pin_faults "$name not at its end of the south edge"
    } elseif {$name in {core_clk scan_clk} && ($x < 0.3 || $x > 0.7)} {
        lappend pin_faults "$name not in the middle of the south edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni [list $pin_layer_h $pin_layer_v]} {
                lappend pin_faults "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
set west_y [lmap bterm [$block getBTerms] {
    if {[side $bterm] ne "west"} continue
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    expr {($y0 + $y1) / 2}
}]
if {[dict exists $region_boxes fifo] && [llength $west_y]} {
    lassign [dict get $region_boxes fifo] - fifo_y0 - fifo_y1
    set middle [expr {([tcl::mathfunc::min {*}$west_y] + [tcl::mathfunc::max {*}$west_y]) / 2}]
    if {![near $middle [expr {($fifo_y0 + $fifo_y1) / 2}] 5.0]} {
        lappend pin_faults [format "pixel pins centred at %.1f um, FIFO region at %.1f um" $middle [expr {($fifo_y0 + $fifo_y1) / 2}]]
    }
} else {
    lappend pin_faults "no FIFO region or no west pins"
}
foreach fault [lrange $pin_faults 0 9] {
    lappend results "       $fault"
}
result pin_sides [expr {[llength $pin_faults] == 0}] "[llength [$block getBTerms]] ports, [llength $pin_faults] misplaced"

# =============================================================================
# Routing layers
# =============================================================================

# Signals route on M2 to M7, and only the supplies use M8 and M9.
set layer_faults {}
if {$signal_layers ne "M2-M7"} {
    lappend layer_faults "signal layers set to $signal_layers"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {!$supply && $layer in {M8 M9}} {
                lappend layer_faults "[$net getName] has a special wire on $layer"
            }
        }
    }
}

# Routed signal wires, from the DEF's NETS section
set in [open $def]
set in_nets 0
set wrong 0
while {[gets $in line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (M8|M9) } $line]} {
        incr wrong
    }
}
close $in
if {$wrong} {
    lappend layer_faults "$wrong signal wire segments on M8 or M9"
}
set supply_layers {}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        lappend layer_faults "no $net net"
        continue
    }
    foreach swire [$found getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {$layer ni $supply_layers} {
        lappend layer_faults "no supply strap on $layer"
    }
}
foreach fault [lrange $layer_faults 0 9] {
    lappend results "       $fault"
}
result routing_layers [expr {[llength $layer_faults] == 0}] "signals $signal_layers, supplies on [join [lsort -unique $supply_layers] { }]"

# =============================================================================
# Scan
# =============================================================================

proc excluded {name} {
    foreach {pattern reason} $::scan_exclusions {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Every flop off the exclusion list is a scan flop, or a clear flop whose D
# comes through a scan mux.
set mux_family [regsub {_[A-Z]+$} [regsub {x[0-9p]+_} $scan_mux_master {x*_}] {_*}]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(DFFH|DFFL)QN} $master]} {
        if {![excluded $name]} {
            lappend plain $name
        }
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFFASRHQN* $master] && ![excluded $name]} {
        # Placement may buffer or resize the mux, so buffers and inverter
        # pairs are passed and any size of its cell is taken. A clock
        # inverter is a tree cell and ends the path.
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        set inversions 0
        while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            incr inversions [expr {$kind ne "BUF"}]
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || $inversions % 2 || ![string match $mux_family [[[$driver getInst] getMaster] getName]]} {
            lappend plain $name
        } else {
            lappend scan_flops $inst
        }
    }
}
foreach name [lrange $plain 0 9] {
    lappend results "       $name has no scan path"
}
result scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain] flops without a scan path"

# Chains, once stitched: each scan_in reaches its scan_out through flops
# whose counts differ by at most one.
proc next_cell {net {after_mux 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match CKINV* $master]} {
            lappend ::tree_cells_on_hops [string map {\\ {}} [$inst getName]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set found [next_cell [[$inst findITerm Y] getNet] $after_mux]
            if {$found ne ""} {
                return $found
            }
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            return $inst
        } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
            return $inst
        } elseif {[string match $::mux_family $master] && $pin eq "B1"} {
            set found [next_cell [[$inst findITerm Y] getNet] 1]
            if {$found ne ""} {
                return $found
            }
        } elseif {$after_mux && [string match DFFASRHQN* $master] && $pin eq "D"} {
            return $inst
        }
    }
    return ""
}

set stitched 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
        set stitched 1
    }
}
if {!$stitched} {
    if {$stage eq "stitched"} {
        result scan_chains 0 "no scan_in port drives a chain"
    } else {
        lappend results "NOTE   scan_chains                not stitched at this stage, so chain count and balance are not judged"
    }
} else {
    set lengths {}
    set chain_faults {}
    set ::tree_cells_on_hops {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        for {set step 0} {$step < 100000} {incr step} {
            set cell [next_cell $net]
            if {$cell eq ""} {
                break
            }
            set master [[$cell getMaster] getName]
            if {![string match DLL* $master] && ![string match DHL* $master]} {
                incr length
                set last [string map {\\ {}} [$cell getName]]
            } elseif {[string match *first_stage* $last]} {
                lappend chain_faults "chain $chain passes from synchronizer stage $last to a lockup latch"
            }
            set output [expr {[$cell findITerm QN] ne "NULL" ? [$cell findITerm QN] : [$cell findITerm Q]}]
            set net [$output getNet]
        }
        lappend lengths $length
        if {[string match *first_stage* $last]} {
            lappend chain_faults "chain $chain ends on synchronizer stage $last"
        }
    }
    foreach cell [lsort -unique $::tree_cells_on_hops] {
        lappend chain_faults "clock tree cell $cell on a scan hop"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    foreach fault $chain_faults {
        lappend results "       $fault"
    }
    result scan_chains [expr {[llength $lengths] == $scan_chain_count && $spread <= 1 && [llength $chain_faults] == 0}] \
        "chain lengths [join $lengths { }], spread $spread"
}

# =============================================================================
# Result
# =============================================================================

puts "check_floorplan ($stage) on $def"
foreach line $results {
    puts $line
}
if {$failed} {
    puts "check_floorplan: $failed failed"
    exit 1
}
puts "check_floorplan: all passed"
