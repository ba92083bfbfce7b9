# -----------------------------------------------------------------------------
# scan_swap.tcl : scan flop swap on the synthesized netlist
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_kit slow
read_verilog $flow_build/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set tech_db [ord::get_db]

# =============================================================================
# Scan enable
# =============================================================================

set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# One inverter feeds the clear-flop muxes; the placer buffers its net.
set scan_enable_n [odb::dbNet_create $block scan_enable_n]
set inverter [odb::dbInst_create $block [$tech_db findMaster $scan_inv_master] u_scan_enable_inv]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

# =============================================================================
# Swap
# =============================================================================

proc exclusion_reason {name} {
    foreach {pattern reason} $::scan_exclusions {
        if {[string match $pattern $name]} {
            return $reason
        }
    }
    return ""
}

set swapped  {}
set muxed    {}
set excluded {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> cell vt]} {
        continue
    }
    set plain [dict exists $scan_swap_map $cell]
    if {!$plain && $cell ne $scan_clear_flop} {
        continue
    }
    set name [$inst getName]

    set reason [exclusion_reason [plain_name $inst]]
    if {$reason ne ""} {
        lappend excluded $name $reason
        continue
    }

    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]

    if {$plain} {
        # Replace the flop by its scan twin under the same name.
        set clock [[$inst findITerm CLK] getNet]
        set twin [$tech_db findMaster [dict get $scan_swap_map $cell]_ASAP7_75t_$vt]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        [$flop findITerm D]   connect $data
        [$flop findITerm CLK] connect $clock
        [$flop findITerm QN]  connect $output
        [$flop findITerm SE]  connect $scan_enable
        [$flop findITerm SI]  connect $output
        lappend swapped $name
    } else {
        # The clear flop has no scan twin, so a mux goes in front of D.
        set mux_out [odb::dbNet_create $block ${name}_scan_d]
        set mux [odb::dbInst_create $block [$tech_db findMaster $scan_mux_master] ${name}_scan_mux]
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $mux_out
        [$mux findITerm A1] connect $data
        [$mux findITerm A2] connect $scan_enable_n
        [$mux findITerm B1] connect $output
        [$mux findITerm B2] connect $scan_enable
        [$mux findITerm Y]  connect $mux_out
        lappend muxed $name
    }
}

# =============================================================================
# Register clock gates
# =============================================================================

# The test enable of each gate that synthesis made joins scan_en, so that
# shift clocks every flop and capture tests the enables. The tie cells
# that held them low go once they drive nothing.
proc rtl_clock_gate {inst} {
    foreach pattern $::rtl_clock_gates {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

set gated {}
set ties [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [rtl_clock_gate $inst]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    if {$tie_net ne "NULL"} {
        dict set ties [$tie_net getName] $tie_net
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    lappend gated [$inst getName]
}
set ties_removed 0
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
            incr ties_removed
        }
        odb::dbNet_destroy $net
    }
}

# =============================================================================
# Reports
# =============================================================================

file mkdir $flow_build/reports
set report [open $flow_build/reports/scan_swap.txt w]
puts $report "swapped_flops   [llength $swapped]"
puts $report "muxed_flops     [llength $muxed]"
puts $report "excluded_flops  [expr {[llength $excluded] / 2}]"
puts $report "gates_on_scan_en [llength $gated]"
puts $report ""
foreach {name reason} $excluded {
    puts $report [format "%-60s %s" $name $reason]
}
close $report
puts "scan swap: [llength $swapped] swapped, [llength $muxed] muxed, [expr {[llength $excluded] / 2}] excluded,\
    [llength $gated] clock gates on $scan_enable_port, $ties_removed tie cells removed"

write_db $flow_build/2_scan_swap.odb
write_verilog $flow_build/2_scan_swap.v
