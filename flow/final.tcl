# -----------------------------------------------------------------------------
# final.tcl : fill, final checks and the routed views
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $flow_build/8_eco.odb
read_corner_liberties
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set reports $flow_build/reports

# =============================================================================
# Fill
# =============================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt

extract_for_timing $flow_build/final.spef {slow fast}
report_clock_paths $reports/final_paths.txt {core_clk fm_clk px_clk apb_clk}
report_hold_paths $reports/final_hold.txt
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
write_lines $reports/final_checks.txt [list $text]

# =============================================================================
# Views
# =============================================================================

check_spares final $flow_build/spares.txt $reports/spares_final.txt
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $flow_build/final.v
