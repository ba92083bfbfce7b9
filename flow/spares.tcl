# -----------------------------------------------------------------------------
# spares.tcl : spare-cell islands and their census
# -----------------------------------------------------------------------------

# Name of a spare by island, kind and index
proc spare_name {island kind index} {
    return [format "spare_%03d_%s_%d" $island $kind $index]
}

proc spare_tie_net {island} {
    return [format "spare_%03d_tie_lo" $island]
}

# Logic cells, which the islands serve: placed standard cells other than
# taps, fill and spares
proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Island sites
# =============================================================================

# Boxes that an island must not overlap: macros with their halo, taps and
# other fixed cells, and hard blockages.
proc spare_obstacles {block} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc box_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Lower-left corner of a free run of sites of the given width in a row
# near a point, searched outward from it within a pitch, or an empty list.
proc spare_site {block point width obstacles} {
    lassign $point px py
    set window [expr {round($::spare_pitch * [$block getDbUnitsPerMicron])}]
    set near {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 > $px - $window - $width && $x0 < $px + $window + $width && $y1 > $py - $window && $y0 < $py + $window} {
            lappend near $box
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$dy <= $window && [$box xMax] > $px - $window && [$box xMin] < $px + $window} {
            lappend rows [list $dy $row]
        }
    }
    set best {}
    set best_cost {}
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        set box [$row getBBox]
        set row_y [$box yMin]
        set height [expr {[$box yMax] - $row_y}]
        set site [$row getSpacing]
        set start [expr {[$box xMin] + (($px - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site < $window} {incr step} {
            if {$best ne "" && $dy + $step * $site >= $best_cost} {
                break
            }
            set found 0
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                if {![box_overlaps [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]] $near]} {
                    set best [list $x $row_y [$row getOrient]]
                    set best_cost [expr {abs($x + $width / 2 - $px) + $dy}]
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    return $best
}

# Island centres: a grid over the free core, each point kept where enough
# of its tile is free of macros
proc spare_grid_points {block positions} {
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($::spare_pitch * $dbu)}]
    set core [$block getCoreArea]
    set occupied [dict create]
    foreach position $positions {
        lassign $position x y
        dict incr occupied [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    }
    set points {}
    dict for {tile count} $occupied {
        if {$count * $::spare_lattice * $::spare_lattice >= $::spare_tile_share * $::spare_pitch * $::spare_pitch} {
            lassign $tile i j
            lappend points [list [expr {[$core xMin] + $i * $pitch + $pitch / 2}] [expr {[$core yMin] + $j * $pitch + $pitch / 2}]]
        }
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $points]]
}

# Lattice points within the reach of a logic cell. Cells are binned on a
# grid of the reach, so that each point looks at its own bin and the eight
# around it.
proc spare_near_logic {cells positions reach} {
    set bins [dict create]
    foreach inst $cells {
        lassign [inst_centre $inst] x y
        dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y]
    }
    set near {}
    foreach position $positions {
        lassign $position x y
        set i [expr {$x / $reach}]
        set j [expr {$y / $reach}]
        set found 0
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set bin [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {![dict exists $bins $bin]} {
                    continue
                }
                foreach centre [dict get $bins $bin] {
                    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} {
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
            if {$found} break
        }
        if {$found} {
            lappend near $position
        }
    }
    return $near
}

# Distance of each logic cell to its nearest centre, after one more centre
proc spare_nearest {positions nearest centre} {
    lassign $centre a b
    return [lmap position $positions distance $nearest {
        expr {min($distance, hypot([lindex $position 0] - $a, [lindex $position 1] - $b))}
    }]
}

# =============================================================================
# Creation
# =============================================================================

# Islands of spare gates, a spare scan flop and tie cells, created after
# the first global placement and placed FIXED on legal sites, so that no
# later placement moves them. Spare gates, tie cells and tie nets are
# dont_touch from here on, the flops only once the trees stand, because a
# dont_touch flop stops the tree builder. Each flop is a scan flop with D
# tied, SE on scan_en and the clock of the domain around it, so that the
# chains take it like any other flop.
proc create_spares {listing report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set cells [spare_logic_cells $block]

    # Clock trees by root net, and the flops of each
    set tree_of_net [dict create]
    foreach {tree driver} $::scan_tree_roots {
        set net [[[$block findInst $driver] findITerm Y] getNet]
        dict set tree_of_net [$net getName] $tree
        dict set tree_net $tree $net
    }
    set flops {}
    set scan_enable_net NULL
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} {
            continue
        }
        set clock [ungated_clock_net [[$inst findITerm CLK] getNet]]
        if {[dict exists $tree_of_net [$clock getName]]} {
            lappend flops [list {*}[inst_centre $inst] [dict get $tree_of_net [$clock getName]]]
        }
        if {$scan_enable_net eq "NULL"} {
            set scan_enable_net [[$inst findITerm SE] getNet]
        }
    }
    if {$scan_enable_net eq "NULL"} {
        error "no scan flop gives the scan enable net"
    }

    # Masters in island order, widest first
    set masters {}
    set width 0
    foreach {kind master count} $::spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} {
                error "spare master $master not found"
            }
            lappend masters [list $kind $index $cell]
            incr width [$cell getWidth]
        }
    }

    set row_height [expr {round($::row_height * $dbu)}]
    set obstacles [spare_obstacles $block]
    # Free core area as a lattice of points off the macros, so that the
    # islands don't depend on where the first placement put the cells
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set step [expr {round($::spare_lattice * $dbu)}]
    set positions {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            if {![box_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]} {
                lappend positions [list $x $y]
            }
        }
    }
    # Where the setting asks it, only the core where logic lies counts
    if {$::spare_logic_reach > 0} {
        set count [llength $positions]
        set positions [spare_near_logic $cells $positions [expr {round($::spare_logic_reach * $dbu)}]]
        puts [format "spare lattice: %d of %d points within %.1f um of a logic cell" [llength $positions] $count $::spare_logic_reach]
    }
    set points [spare_grid_points $block $positions]
    set reach [expr {$::spare_reach * $dbu}]
    set nearest [lrepeat [llength $positions] 1e12]
    set rows {}
    set island 0
    set tried 0
    while 1 {
        # Grid points first, then the logic cell furthest from every island
        # while it lies beyond the reach
        set greedy [expr {$tried >= [llength $points]}]
        if {!$greedy} {
            set point [lindex $points $tried]
            incr tried
        } else {
            set worst [tcl::mathfunc::max {*}$nearest]
            set point [lindex $positions [lsearch -exact -real $nearest $worst]]
            if {$worst <= $reach || $island >= $::spare_islands_max} {
                break
            }
        }
        set site [spare_site $block $point $width $obstacles]
        if {$site eq ""} {
            puts "no free row near [lmap value $point {expr {$value / double($dbu)}}] um for an island"
            if {$greedy} {
                break
            }
            continue
        }
        lassign $site x y orient
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
        set nearest [spare_nearest $positions $nearest [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]]

        # Domain of the nearest flops
        set ranked [lsort -real -index 0 [lmap flop $flops {
            lassign $flop fx fy tree
            list [expr {hypot($fx - $x, $fy - $y)}] $tree
        }]]
        set votes [dict create]
        foreach entry [lrange $ranked 0 [expr {$::spare_domain_flops - 1}]] {
            dict incr votes [lindex $entry 1]
        }
        set tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]

        set tie_net [odb::dbNet_create $block [spare_tie_net $island]]
        foreach {kind index cell} [concat {*}$masters] {
            set name [spare_name $island $kind $index]
            set inst [odb::dbInst_create $block $cell $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$cell getWidth]
            set role gate
            if {$kind in {tielo tiehi}} {
                set role tie
                if {$kind eq "tielo"} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                $inst setDoNotTouch 1
            } elseif {[string match SDF* [$cell getName]]} {
                set role flop
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable_net
                [$inst findITerm CLK] connect [dict get $tree_net $tree]
                set qn [odb::dbNet_create $block "${name}_qn"]
                [$inst findITerm QN] connect $qn
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend rows [format "%-4d %-24s %-26s %-5s %8d %8d" $island $name [$cell getName] $role [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
        }
        $tie_net setDoNotTouch 1
        incr island
    }
    write_lines $listing [concat [list [format "# %-2s %-24s %-26s %-5s %8s %8s" island name master role x y]] $rows]
    puts "spares: $island islands, [llength $rows] cells"
    report_spares created $listing $report
}

# =============================================================================
# Census
# =============================================================================

proc read_spare_listing {listing} {
    set spares {}
    set in [open $listing]
    foreach line [split [read $in] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line island name master role x y
        lappend spares [list $island $name $master $role $x $y]
    }
    close $in
    return $spares
}

# Compares the database with the listing and stops if a spare was removed,
# moved, resized or connected. A spare gate has every input on its island's
# tie net and no load; a tie cell feeds only its island's spares; a flop
# has D tied and its clock, SE, SI and scan output on nets. Every cell named
# as a spare must be listed. An ECO lists the spares that it used with the
# role "used", which keeps only their masters and places, and adds the
# cells that it left dead as spares of their islands.
proc check_spares {stage listing report} {
    set block [ord::get_db_block]
    set faults {}
    set listed [dict create]
    set spares [read_spare_listing $listing]
    foreach spare $spares {
        dict set listed [lindex $spare 1] $spare
    }
    foreach spare $spares {
        lassign $spare island name master role x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name was removed"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is now [[$inst getMaster] getName], listed $master"
        }
        if {[$inst getLocation] ne [list $x $y] || ![$inst isFixed]} {
            lappend faults "$name moved or is no longer fixed"
        }
        if {$role eq "used"} {
            continue
        }
        set tie_net [spare_tie_net $island]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            switch -- $role {
                gate {
                    if {[$iterm isInputSignal] && $net_name ne $tie_net} {
                        lappend faults "$name/$pin is on '$net_name', not its tie net"
                    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend faults "$name/$pin drives $net_name"
                    }
                }
                tie {
                    if {$net ne "NULL"} {
                        foreach load [$net getITerms] {
                            set load_name [[$load getInst] getName]
                            set load_island [expr {[dict exists $listed $load_name] ? [lindex [dict get $listed $load_name] 0] : ""}]
                            if {$load_name ne $name && ![string match [format "spare_%03d_*" $island] $load_name] && $load_island ne $island} {
                                lappend faults "$name drives $load_name"
                            }
                        }
                        if {[llength [$net getBTerms]]} {
                            lappend faults "$name drives a port"
                        }
                    }
                }
                flop {
                    if {$pin eq "D" && $net_name ne $tie_net} {
                        lappend faults "$name/D is on '$net_name', not its tie net"
                    } elseif {$pin ne "D" && $net eq "NULL"} {
                        lappend faults "$name/$pin is open"
                    }
                }
            }
        }
        set keep [expr {$role ne "flop" || $stage ni {created place}}]
        if {$keep && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not listed"
        }
    }
    report_spares $stage $listing $report $faults
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "spare census: $fault"
        }
        error "spare census after $stage: [llength $faults] faults"
    }
}

# Spares by kind and island, their area and share, and the largest
# distance from a logic cell to its nearest island
proc report_spares {stage listing report {faults {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares [read_spare_listing $listing]
    set kinds [dict create]
    set islands [dict create]
    set area 0.0
    foreach spare $spares {
        lassign $spare island name master role x y
        if {![regexp {^spare_\d+_([a-z0-9]+)_} $name -> kind]} {
            set kind dead
        }
        if {$role eq "used"} {
            set kind used
        }
        dict incr kinds "$kind $master"
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
        set half_width [expr {[$cell getWidth] / 2}]
        set half_height [expr {[$cell getHeight] / 2}]
        dict lappend islands $island [list [expr {$x + $half_width}] [expr {$y + $half_height}]]
    }
    set logic_area 0.0
    set worst 0.0
    set worst_cell ""
    dict for {island centres} $islands {
        set sum_x 0
        set sum_y 0
        foreach centre $centres {
            incr sum_x [lindex $centre 0]
            incr sum_y [lindex $centre 1]
        }
        dict set islands $island [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
    }
    set points [dict values $islands]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [spare_logic_cells $block] {
        set master [$inst getMaster]
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lassign [inst_centre $inst] x y
        if {[box_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]} {
            continue
        }
        set nearest {}
        foreach point $points {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    set lines [list "Spare census after $stage" ""]
    lappend lines [format "%-28s %d" islands [dict size $islands]]
    lappend lines [format "%-28s %d" "spare cells" [llength $spares]]
    lappend lines [format "%-28s %.1f um2" "spare area" $area]
    lappend lines [format "%-28s %.1f um2" "other standard cells" $logic_area]
    lappend lines [format "%-28s %.2f %%" "spare share" [expr {100.0 * $area / ($area + $logic_area)}]]
    lappend lines [format "%-28s %.1f um (%s)" "farthest logic cell" [expr {$worst / $dbu}] $worst_cell]
    lappend lines "" [format "%-10s %-28s %s" kind master cells]
    foreach key [lsort [dict keys $kinds]] {
        lappend lines [format "%-10s %-28s %d" {*}$key [dict get $kinds $key]]
    }
    lappend lines "" "faults: [llength $faults]"
    foreach fault $faults {
        lappend lines "  $fault"
    }
    lappend lines "" [format "%-6s %10s %10s %s" island x_um y_um cells]
    set per_island [dict create]
    foreach spare $spares {
        dict lappend per_island [lindex $spare 0] [lindex $spare 1]
    }
    dict for {island names} $per_island {
        lassign [dict get $islands $island] x y
        lappend lines [format "%-6d %10.3f %10.3f %d" $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $names]]
    }
    write_lines $report $lines
}
