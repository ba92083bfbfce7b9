# -----------------------------------------------------------------------------
# test_hold.tcl : hold repair in one test mode
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# Shift and capture clock the pixel and APB flops from scan_clk through
# trees of their own, and scan data and ports reach every tree. The
# functional repair sees none of those paths, so each test mode gets a
# hold repair of its own in a session of its own.
set mode $::env(TEST_HOLD_MODE)

# Hold is judged with the fast corner alone, as sign-off judges it, and
# the wires are estimated before the SDC picks the reference pins of the
# port budgets by their clock arrival.
read_db $flow_build/$::env(TEST_HOLD_FROM).odb
read_fast_corner
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_thread_count $place_threads

set reports $flow_build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
read_repair_sdc $mode $reports
estimate_parasitics -placement
report_hold_paths $reports/test_hold_${mode}_before.txt

# A wider margin than the functional repair's, because routing follows and
# only the functional mode is repaired again after it
set test_hold_margin 15
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_hold_paths $reports/test_hold_$mode.txt

check_spares test_hold_$mode $flow_build/spares.txt $reports/spares_test_hold_$mode.txt
write_db $flow_build/$::env(TEST_HOLD_TO).odb
