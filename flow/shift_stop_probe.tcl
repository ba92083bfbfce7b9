# -----------------------------------------------------------------------------
# shift_stop_probe.tcl : test-mode repair stop on shut clock gates
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# The test-mode repairs stop on a register that no clock reaches. This
# probe reads the repairs' shift SDC with a case of 0 on every register
# gate's enables, which shuts the gates, and passes only when that check
# stops. Note that the layout tool's timer passes the clock through a
# gate whose test enable is held at 1, so the shift SDC as signed off
# does not stop it, while OpenROAD's timer finds no path into such a
# gate's flops.
read_db $flow_build/6_cts.odb
read_fast_corner
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

read_mode_sdc shift [write_flow_shift_sdc $flow_build/shift_flow.sdc]
set gate_enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    if {![string match $rtl_clock_gates [get_full_name $gate]]} {
        lappend gate_enables {*}[get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"]
    }
}
set_case_analysis 0 $gate_enables
set_propagated_clock [all_clocks]

set report $flow_build/reports/clocked_shift_gates_shut.txt
if {[catch {check_clocked $report} message]} {
    puts "shift SDC with [expr {[llength $gate_enables] / 2}] gates shut: the repair check stopped ($message)"
    puts [exec head -3 $report]
} else {
    error "shift SDC with the gates shut: every register clocked, so the repair check would not stop"
}
