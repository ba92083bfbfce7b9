# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement and global route for congestion
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/4_pdn.odb
read_liberties slow
read_mode_sdc func
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set reports $flow_build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}

check_constrained $reports/place_check_setup.txt

# =============================================================================
# Global placement
# =============================================================================

set block [ord::get_db_block]
buffer_ports
puts "port buffers kept: [keep_port_buffers]"

# The first pass keeps each unit's cells in its region, which sets the
# west-to-east order. The groups are then dropped, because their regions
# would keep out every cell that joins no unit, and the timing-driven pass
# goes on from there. The empty regions stay for the record.
global_placement -density $place_density

# Spare islands over the first placement, fixed from here on
source flow/scan_chains.tcl
create_spares $flow_build/spares.txt $reports/spares_created.txt

# Scan chains by the first placement, so that the timing-driven pass sees
# the chain wires, lockup latches and port buffers.
stitch_scan_chains $reports/scan_chains.txt

foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
global_placement -incremental -timing_driven -density $place_density

# OCCs beside their clock ports
# The placer puts an OCC where its test nets pull it: beside the other OCC,
# some 85 um from its own port, or up among the macros, and the PLL clock
# then crosses that distance to the OCC and the tree crosses it back to
# the register area. Each OCC's cells move together, keeping their
# arrangement, until their centre stands above the port, occ_port_rise
# into the core; legalization follows with the repairs.
foreach {port pattern} $occ_port_cells {
    set members {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend members $inst
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $members] == 0} {
        error "no cell matches $pattern"
    }
    set core [$block getCoreArea]
    set port_box [[$block findBTerm $port] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    if {[$port_box yMax] > [$core yMin]} {
        error "$port is not on the south edge"
    }
    set aim_y [expr {[$core yMin] + round($occ_port_rise * [$block getDbUnitsPerMicron])}]
    set shift_x [expr {round($port_x - $sum_x / [llength $members])}]
    set shift_y [expr {round($aim_y - $sum_y / [llength $members])}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set x [expr {min(max($x + $shift_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y + $shift_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
    puts [format "OCC of %s: %d cells moved %.1f um, %.1f um" $port [llength $members] \
        [expr {$shift_x / 1000.0}] [expr {$shift_y / 1000.0}]]
}

# =============================================================================
# Repair and legalization
# =============================================================================

# The channel keep-outs have done their work in global placement. They
# stay as soft blockages, which legalization and later repairs may use;
# DEF allows no blockage that is both soft and partial.
foreach blockage [$block getBlockages] {
    $blockage setMaxDensity 0
    $blockage setSoft
}

# scan_en and test_mode are constant in every mode, so their nets get a
# buffer tree only from the router's own repair option, which the tools'
# make include passes in REPAIR_OPTIONS.
# Synthesis drives every constant from one tie cell of each kind. Where
# the memories' tied pins lie far apart, the buffer tree that repair then
# builds on that net is too slow for the slew limit, so each load can get
# its own tie cell beside it instead.
if {$tie_separation > 0} {
    repair_tie_fanout -separation $tie_separation
}

set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
estimate_parasitics -placement
repair_design_all_modes $repair_options
detailed_placement
improve_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_clock_paths $reports/place_paths.txt {core_clk fm_clk px_clk apb_clk}
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
set out [open $reports/place_checks.txt w]
puts $out $text
close $out

check_spares place $flow_build/spares.txt $reports/spares_place.txt
write_db $flow_build/5_place.odb
write_def $flow_build/5_place.def
write_verilog -remove_cells [list $tap_master] $flow_build/5_place.v

# =============================================================================
# Global route for the congestion map
# =============================================================================

global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_clock_paths $reports/place_route_paths.txt {core_clk fm_clk px_clk apb_clk}
