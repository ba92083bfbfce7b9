# -----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/6_test_hold.odb
read_corner_liberties
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set reports $flow_build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjust {
    set_global_routing_layer_adjustment $layer $share
}

# =============================================================================
# Global route and repair on its wires
# =============================================================================

# Without -allow_congestion an overflow ends the stage here, ahead of the
# detailed route.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_paths $reports/route_global_paths.txt {core_clk fm_clk px_clk apb_clk}

set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
global_route -start_incremental
repair_design_all_modes $repair_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_paths $reports/route_repaired_paths.txt {core_clk fm_clk px_clk apb_clk}
report_hold_paths $reports/route_repaired_hold.txt

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# A second call goes on from the wires of the first and can close the last
# violations at crowded macro pins.
for {set call 1} {$call < $route_calls && [detailed_route_num_drvs] > 0} {incr call} {
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt
global_connect
check_supplies

check_spares route $flow_build/spares.txt $reports/spares_route.txt
write_db $flow_build/7_route.odb
write_def $flow_build/7_route.def

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_for_timing $flow_build/7_route.spef {slow fast}
report_clock_paths $reports/route_paths.txt {core_clk fm_clk px_clk apb_clk}
report_hold_paths $reports/route_hold.txt
