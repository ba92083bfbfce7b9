# -----------------------------------------------------------------------------
# eco_metal.tcl : metal-only ECO on the routed database
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/spares.tcl
source flow/eco_spares.tcl

set eco_name  $::env(ECO_NAME)
set eco_build $::env(ECO_BUILD)
set reports   $eco_build/reports
file mkdir $reports

read_db $flow_build/final.odb
read_corner_liberties
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set base_cells [eco_cell_states]
set report_lines [list "metal-only ECO $eco_name on $flow_build/final.odb"]

check_spares eco_start $flow_build/spares.txt $reports/spares_start.txt
eco_read_spares $flow_build/spares.txt
set eco_dead {}

# =============================================================================
# Patch plan and timing before
# =============================================================================

# The patch defines patch_plan, which finds what the change needs and
# names the pins whose paths it touches in ::eco_watch, and patch_apply,
# which takes the spares and makes the connections.
set eco_watch {}
source eco/$eco_name/patch.tcl
patch_plan

# Setup slack at the slow corner and hold slack at the fast one
proc watch_slacks {} {
    set slacks [dict create]
    foreach name $::eco_watch {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}

read_parasitics $flow_build/final.spef {slow fast}
set slack_release [watch_slacks]
estimate_parasitics -placement
set slack_estimate_before [watch_slacks]

# =============================================================================
# Edits
# =============================================================================

global_route -start_incremental
patch_apply

# =============================================================================
# Budget before routing
# =============================================================================

# Estimated slack after the edits is the release's extracted slack less
# the change that placement-based wires show before and after the edits.
estimate_parasitics -placement
set slack_estimate_after [watch_slacks]

lappend report_lines "" "spares used by island and kind" {*}[eco_spare_census]
lappend report_lines "" [format "%-28s %-6s %-24s %9s %9s" spare island master "input um" "output um"]
foreach row [eco_spare_distances] {
    lappend report_lines [format "%-28s %-6s %-24s %9.2f %9.2f" {*}$row]
}
set free [dict create]
dict for {name row} $::eco_spares {
    if {[lindex $row 3] eq "gate"} {
        dict incr free [lindex $row 0]
    }
}
set islands [lsort -unique [lmap row [dict values $::eco_used] {lindex $row 0}]]
lappend report_lines "" "free spare gates left in the islands used: [join [lmap island $islands {string cat $island " " [dict get $free $island]}] {, }]"

# Slacks come in the SDC's unit, ps.
proc ps {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "-"
    }
    return [format "%.1f" $value]
}

proc slack_of {slacks name index} {
    if {![dict exists $slacks $name]} {
        return ""
    }
    return [lindex [dict get $slacks $name] $index]
}

lappend report_lines "" "budget at SS before routing, ps (setup)" \
    [format "%-52s %9s %9s %9s" pin release added estimate]
foreach name $::eco_watch {
    set release [slack_of $slack_release $name 0]
    set before [slack_of $slack_estimate_before $name 0]
    set after [slack_of $slack_estimate_after $name 0]
    if {$release ne "" && $before ne "" && $after ne ""} {
        set added [expr {$before - $after}]
        lappend report_lines [format "%-52s %9s %9s %9s" $name [ps $release] [ps $added] [ps [expr {$release - $added}]]]
    } else {
        lappend report_lines [format "%-52s %9s %9s %9s" $name - - [ps $after]]
    }
}

# A patch may budget its own paths, and stops the stage when they miss.
if {[llength [info procs patch_budget]]} {
    lappend report_lines "" {*}[patch_budget]
}
puts [join $report_lines \n]

# =============================================================================
# Routing of the touched nets
# =============================================================================

set touched [lsort [eco_touched_nets]]
set violations [eco_reroute $reports/eco_metal_drc.rpt]
global_connect
check_supplies
eco_check_cells $base_cells
lappend report_lines "" "nets routed again ([llength $touched]): [join $touched { }]" \
    "detailed route violations: $violations"

# =============================================================================
# Spares after the change
# =============================================================================

eco_write_spares $eco_build/spares.txt
check_spares eco $eco_build/spares.txt $reports/spares_eco.txt
if {[info exists ::eco_dead] && [llength $::eco_dead]} {
    lappend report_lines "dead cells tied and listed as spares: [join $::eco_dead { }]"
} else {
    lappend report_lines "dead cells: none"
}

# =============================================================================
# Checks and timing on extracted wires
# =============================================================================

drt::check_drc -output_file $reports/eco_metal_final_drc.rpt
check_antennas -report_file $reports/eco_metal_antennas.txt

extract_for_timing $eco_build/final.spef {slow fast}
set slack_after [watch_slacks]
lappend report_lines "" "slack on extracted wires, ps" \
    [format "%-52s %9s %9s %9s %9s" pin "setup" "setup" "hold" "hold"] \
    [format "%-52s %9s %9s %9s %9s" "" release ECO release ECO]
foreach name $::eco_watch {
    lappend report_lines [format "%-52s %9s %9s %9s %9s" $name \
        [ps [slack_of $slack_release $name 0]] [ps [slack_of $slack_after $name 0]] \
        [ps [slack_of $slack_release $name 1]] [ps [slack_of $slack_after $name 1]]]
}
lappend report_lines "" [format "worst setup %s ps, worst hold %s ps" [ps [sta::worst_slack -max]] [ps [sta::worst_slack -min]]]
if {[llength [info procs patch_report]]} {
    lappend report_lines "" {*}[patch_report]
}

report_clock_paths $reports/eco_metal_paths.txt {core_clk fm_clk px_clk apb_clk}
report_hold_paths $reports/eco_metal_hold.txt
write_lines $reports/eco_patch.txt $report_lines
puts [join $report_lines \n]

# =============================================================================
# Views
# =============================================================================

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco_build/final.v
