# -----------------------------------------------------------------------------
# check_clocks.tcl : skew and insertion delay of the PLL clock trees
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

foreach name {CHECK_DEF CHECK_MODE CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set def_file $::env(CHECK_DEF)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
if {![file exists $def_file]} {
    error "$def_file does not exist"
}

# Limits of the specification, in ps, for core_clk and fm_clk
set skew_limit      80.0
set insertion_limit 350.0
set tree_clocks     {core_clk fm_clk}
set occ_patterns    {u_core_occ.* u_fm_occ.*}

# =============================================================================
# Design at one corner
# =============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_liberties $corner
read_def $def_file

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$routed} {
    # The timer takes the extraction only once it is read back as SPEF.
    set spef [file rootname $::env(CHECK_REPORT)].spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    # Drivers without a load (open outputs of adders) carry no wire.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "no parasitic annotation report"
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[regexp {^\S+/\S+$} $name] && [llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
                lappend unannotated $name
            }
        }
    }
    if {[llength $unannotated]} {
        puts "drivers of loaded nets without parasitics: [lrange $unannotated 0 9]"
        error "[llength $unannotated] drivers of loaded nets have no extracted parasitics"
    }
    set parasitics "extracted from the routed layout"
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# =============================================================================
# Arrivals at the tree's sinks
# =============================================================================

# The OCC's own control flops run on the PLL clock ahead of the OCC, so
# they are not sinks of the tree behind it.
proc tree_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set inside_occ 0
        foreach pattern $::occ_patterns {
            if {[string match $pattern $name]} {
                set inside_occ 1
            }
        }
        if {!$inside_occ} {
            lappend sinks $pin
        }
    }
    return $sinks
}

set lines {}
set failed 0
lappend lines "clock trees in $mode mode at the $corner corner, parasitics $parasitics"
foreach clock $tree_clocks {
    set sinks [tree_sinks $clock]
    if {[llength $sinks] == 0} {
        error "$clock has no sinks in $mode mode"
    }
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set skew_ok [expr {$skew < $skew_limit}]
    set insertion_ok [expr {$insertion < $insertion_limit}]
    if {!$skew_ok || !$insertion_ok} {
        set failed 1
    }
    lappend lines [format "%-6s %-28s %7.1f ps  limit %5.1f  %d sinks, earliest %s" \
        [expr {$skew_ok ? "PASS" : "FAIL"}] "skew_${clock}_${mode}_${corner}" $skew $skew_limit [llength $sinks] [lindex $earliest 1]]
    lappend lines [format "%-6s %-28s %7.1f ps  limit %5.1f  latest %s" \
        [expr {$insertion_ok ? "PASS" : "FAIL"}] "insertion_${clock}_${mode}_${corner}" $insertion $insertion_limit [lindex $latest 1]]
}

write_lines $::env(CHECK_REPORT) $lines
puts [join $lines "\n"]
if {$failed} {
    error "clock tree limits missed in $mode mode at the $corner corner"
}
