# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis at the slow corner
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/settings.tcl

set_thread_count $synth_threads

# =============================================================================
# Libraries
# =============================================================================

# Standard cells first, since the first file sets the units; the macros'
# Liberty goes last.
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and polarity so that every flop pairs with the
# RTL in the equivalence check, and no constant or duplicate register goes.
if {[info exists ::env(SYNTH_KEEP_ALSO)] && $::env(SYNTH_KEEP_ALSO) ne ""} {
    set_register_policy -also $::env(SYNTH_KEEP_ALSO) keep
} else {
    set_register_policy keep
}
set_keep_registers

# No gates copied after mapping for late signals: the proof's ladder of
# stages cannot follow them, and layout repair closes what they gained.
set_design_rules -same_polarity -no_late_forms

# Register enables become clock gates; a gate's test enable is tied low
# here and joins scan_en in the scan swap.
# Registers named back from the layout keep their multiplexers.
set gating_except [expr {[llength $clock_gate_except] ? [list -except $clock_gate_except] : {}}]
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits {*}$gating_except

read_rtl -top $design_top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Enables of register clock gates against the gate's clock lead
if {$clock_gate_lead > 0} {
    set_clock_gating_check -setup $clock_gate_lead
}

# =============================================================================
# Synthesis
# =============================================================================

synthesize -effort $synth_effort -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
write_hints $out_dir/hints

# =============================================================================
# Reports
# =============================================================================

report_results                > $out_dir/synth_results.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_memories               > $out_dir/synth_memories.txt

set paths [open $out_dir/synth_paths.txt w]
close $paths
foreach clock {core_clk fm_clk px_clk apb_clk} {
    report_checks -to [get_clocks $clock] -path_count 5 -format end >> $out_dir/synth_paths.txt
    report_checks -to [get_clocks $clock] >> $out_dir/synth_paths.txt
}

# Cell count, area and SLVT share of the standard cells
set cells 0
set area  0.0
set slvt  0
set gates 0
set usage [open $out_dir/synth_cells.txt]
foreach line [split [read $usage] \n] {
    if {[scan $line "%d %f %s" count cell_area cell] == 3 && [string match *_ASAP7_75t_* $cell]} {
        incr cells $count
        set area [expr {$area + $cell_area}]
        if {[string match *_SL $cell]} {
            incr slvt $count
        }
        if {$cell eq $clock_gate_cell} {
            incr gates $count
        }
    }
}
close $usage
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "cells       %d" $cells]
puts $summary [format "cell_area   %.1f" $area]
puts $summary [format "slvt_cells  %d" $slvt]
puts $summary [format "slvt_share  %.3f" [expr {double($slvt) / $cells}]]
puts $summary [format "clock_gates %d" $gates]
close $summary
if {$slvt > $slvt_share_max * $cells} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
}
