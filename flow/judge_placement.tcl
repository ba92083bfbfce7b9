# -----------------------------------------------------------------------------
# judge_placement.tcl : congestion, density and slack of a placement
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/5_place.odb
read_liberties slow
read_mode_sdc func
source $platform_dir/setRC.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing

# =============================================================================
# Logic band
# =============================================================================

# From the south core edge to the lowest macro of the row, over the core's
# width
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band [list [$core xMin] [$core yMin] [$core xMax] $band_top]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# =============================================================================
# Routing use per global-routing cell
# =============================================================================

# Demand over capacity of the signal layers together; a cell is over
# capacity if any layer is.
set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
set layers  {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend layers [[[ord::get_db] getTech] findLayer $name]
}
set map [open $reports/judge_congestion.csv w]
puts $map "x0,y0,x1,y1,use_pct"
set band_use {}
set overflowed 0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [lindex $grid_x [expr {$i + 1}]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [lindex $grid_y [expr {$j + 1}]]
        set capacity 0.0
        set usage 0.0
        set over 0
        foreach layer $layers {
            set layer_capacity [$grid getCapacity $layer $i $j]
            set layer_usage [$grid getUsage $layer $i $j]
            set capacity [expr {$capacity + $layer_capacity}]
            set usage [expr {$usage + $layer_usage}]
            if {$layer_usage > $layer_capacity} {
                set over 1
            }
        }
        incr overflowed $over
        set use [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
        puts $map [format "%.3f,%.3f,%.3f,%.3f,%.1f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $use]
        if {$capacity > 0 && [inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $band]} {
            lappend band_use $use
        }
    }
}
close $map

set outlines [open $reports/judge_macros.csv w]
puts $outlines "x0,y0,x1,y1"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outlines [format "%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $outlines

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}
set band_mean [expr {[tcl::mathop::+ {*}$band_use] / [llength $band_use]}]
set band_p90  [percentile $band_use 0.9]

# =============================================================================
# Cell density of the band
# =============================================================================

# Cell area over the free area of the band, memories left out of both
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![inside $x $y $band]} {
        continue
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $band bx0 by0 bx1 by1
set band_area [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
set band_density [expr {100.0 * $cell_area / ($band_area - $macro_area)}]

# =============================================================================
# Report
# =============================================================================

set out [open $reports/judge.txt w]
puts $out [format "%-40s %s" "band (um)" [join [lmap value $band { format %.1f [expr {$value / double($dbu)}] }] " "]]
puts $out [format "%-40s %d" "routing cells over capacity" $overflowed]
puts $out [format "%-40s %.1f%%" "band routing use, mean" $band_mean]
puts $out [format "%-40s %.1f%%" "band routing use, 90th percentile" $band_p90]
puts $out [format "%-40s %.1f%%" "band cell density, mean" $band_density]
with_output_to_variable text {
    report_worst_slack -max -digits 1
}
regexp {worst slack max ([-0-9.]+)} $text -> setup_slack
puts $out [format "%-40s %s ps" "setup slack at SS after global route" $setup_slack]
close $out
puts [exec cat $reports/judge.txt]
