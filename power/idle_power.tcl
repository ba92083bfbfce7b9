# -----------------------------------------------------------------------------
# idle_power.tcl : power of the idle interval on the routed netlist
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

suppress_message ODB 227
suppress_message ODB 394
suppress_message STA 1212

set netlist        $::env(POWER_NETLIST)
set netlist_source $::env(POWER_SOURCE)
set spef           $::env(POWER_SPEF)
set vcd            $::env(POWER_VCD)
set scope          $::env(POWER_SCOPE)
set limits         $::env(POWER_LIMITS)
set window_cycles  $::env(POWER_WINDOW)
set stopped_clocks $::env(POWER_STOPPED_CLOCKS)
set report         $::env(POWER_REPORT)
set work_dir       [file dirname $vcd]

foreach file [list $netlist $spef $vcd $limits] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing or empty input $file"
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Runs a report command and returns its text
proc captured {args} {
    sta::redirect_string_begin
    try {
        {*}$args
    } finally {
        set text [sta::redirect_string_end]
    }
    return $text
}

# =============================================================================
# Locked power limits
# =============================================================================

set corner ""
set macro_mw [dict create]
set section ""
foreach line [split [read_text $limits] \n] {
    if {[regexp {^\s*\[+([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section ne "power"} {
        continue
    }
    regexp {^\s*corner\s*=\s*"([^"]+)"} $line -> corner
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master figure]} {
        dict set macro_mw $master $figure
    }
}
if {$corner eq "" || [dict size $macro_mw] == 0} {
    error "$limits: no power corner or macro figures under \[power\]"
}

# =============================================================================
# Netlist, constraints and parasitics
# =============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_mode_sdc func

# The timer gives every pin of an ideal clock's tree its SDC rate and not
# the VCD's, so a stopped clock is deleted to leave its tree at the VCD's
# rate of zero. Holding the port with set_case_analysis instead crashes
# report_power in this OpenROAD.
foreach clock $stopped_clocks {
    delete_clock [get_clocks $clock]
}

read_spef $spef

# Outputs that drive nothing have no extracted net. Any other driver left
# without parasitics means that the SPEF belongs to another layout.
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
    error "parasitic annotation report not understood"
}
set loaded_drivers {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
        lappend loaded_drivers $name
    }
}
if {$partial_drivers > 0 || [llength $loaded_drivers] > 0} {
    error "$spef does not cover $netlist: $partial_drivers partly extracted drivers,\
           [llength $loaded_drivers] loaded drivers without parasitics ([lrange $loaded_drivers 0 4])"
}

# =============================================================================
# Idle window
# =============================================================================

# Identifier codes of the block's ports, and the time unit, from the header
set time_unit_ps 0
set port_codes [dict create]
set channel [open $vcd]
set scopes {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> count unit]} {
        set time_unit_ps [expr {$count * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3} $unit]}]
    } elseif {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
        lappend scopes $name
    } elseif {[regexp {^\s*\$upscope} $line]} {
        set scopes [lrange $scopes 0 end-1]
    } elseif {[regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s} $line -> code name]
              && [join $scopes /] eq $scope} {
        dict set port_codes $name $code
    } elseif {[regexp {^\s*\$enddefinitions} $line]} {
        break
    }
}
close $channel
if {$time_unit_ps == 0} {
    error "$vcd: no \$timescale in the header"
}

proc changes {vcd code} {
    set count 0
    foreach value {0 1 x z} {
        if {![catch {exec grep -c -x -F -- $value$code $vcd} found]} {
            incr count $found
        }
    }
    return $count
}

set first_time ""
catch {exec grep -m 1 {^#[0-9]} $vcd} first_time
set last_time ""
foreach line [lreverse [split [exec tail -n 64 $vcd] \n]] {
    if {[regexp {^#([0-9]+)$} $line -> last_time]} {
        break
    }
}
if {![regexp {^#([0-9]+)$} $first_time -> first_time] || $last_time eq ""} {
    error "$vcd: no value changes"
}
set window_ns [expr {($last_time - $first_time) * $time_unit_ps / 1000.0}]

set core_period_ns [expr {[get_property [get_clocks core_clk] period] / 1000.0}]
set expected_ns    [expr {$window_cycles * $core_period_ns}]
if {$window_ns < 0.99 * $expected_ns} {
    error "$vcd spans $window_ns ns, less than $window_cycles core_clk cycles ($expected_ns ns)"
}

# A running clock changes at every edge, and a stopped one has only the
# value written where the window opens.
foreach {port least} [list core_clk [expr {2 * $window_cycles}]] {
    if {![dict exists $port_codes $port] || [changes $vcd [dict get $port_codes $port]] < $least} {
        error "$vcd: $port does not run through the window"
    }
}
foreach port $stopped_clocks {
    if {![dict exists $port_codes $port] || [changes $vcd [dict get $port_codes $port]] > 1} {
        error "$vcd: $port is not stopped in the window"
    }
}

# =============================================================================
# Activity
# =============================================================================

read_vcd -scope $scope $vcd

set activity [captured report_activity_annotation]
if {![regexp {vcd\s+(\d+)} $activity -> vcd_pins] || ![regexp {unannotated\s+(\d+)} $activity -> other_pins]} {
    error "activity annotation report not understood"
}
set vcd_share [expr {double($vcd_pins) / ($vcd_pins + $other_pins)}]
if {$vcd_share < 0.99} {
    error "the VCD annotates only $vcd_pins pins, [format %.1f [expr {100 * $vcd_share}]]% of the design"
}

# =============================================================================
# Power
# =============================================================================

set power_text $work_dir/report_power.txt
report_power -digits 6 > $power_text

# Group rows in W: internal, switching, leakage, total
set groups [dict create]
foreach line [split [read_text $power_text] \n] {
    set number {([-+0-9.eE]+)}
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number" \
             $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "$power_text: no $group row"
    }
    foreach value [dict get $groups $group] {
        if {![string is double -strict $value]} {
            error "$power_text: $group row not understood"
        }
    }
}
set group_sum 0.0
foreach group {Sequential Combinational Clock Macro Pad} {
    set group_sum [expr {$group_sum + [lindex [dict get $groups $group] 3]}]
}
set total_w [lindex [dict get $groups Total] 3]
if {$total_w <= 0.0 || abs($group_sum - $total_w) > 1e-3 * $total_w} {
    error "$power_text: groups add up to $group_sum W against a total of $total_w W"
}

# Fixed figures of the specification, one for each macro placed
set fixed_mw 0.0
set fixed_terms {}
dict for {master figure} $macro_mw {
    set count [llength [get_cells -quiet -filter "ref_name==$master"]]
    if {$count == 0} {
        error "no instance of $master, for which the limits give a fixed figure"
    }
    set fixed_mw [expr {$fixed_mw + $count * $figure}]
    lappend fixed_terms "$count x $master at $figure mW"
}

# =============================================================================
# Report
# =============================================================================

proc mw {watts} {
    return [format %9.3f [expr {1000.0 * $watts}]]
}

set lines {}
lappend lines "Idle power of $design_top at corner $corner, from the routed netlist and its extracted parasitics"
lappend lines "netlist     $netlist_source"
lappend lines "parasitics  $spef"
lappend lines "activity    $vcd"
lappend lines [format "window      %.1f ns, %d core_clk cycles, stopped: %s, VCD activity on %d of %d pins" \
                   $window_ns $window_cycles $stopped_clocks $vcd_pins [expr {$vcd_pins + $other_pins}]]
lappend lines ""
lappend lines [format "%-34s %9s %9s %9s %9s" "Group (mW)" internal switching leakage total]
foreach {group label} {
    Macro         "memories, Liberty views"
    Clock         "clock network, buffers and gates"
    Sequential    "sequential"
    Combinational "combinational"
    Pad           "pads"
    Total         "total without fixed figures"
} {
    lassign [dict get $groups $group] internal switching leakage total
    lappend lines [format "%-34s %s %s %s %s" $label [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
set total_mw [expr {1000.0 * $total_w}]
lappend lines ""
lappend lines [format "%-44s %9.3f mW" "leakage" [expr {1000.0 * [lindex [dict get $groups Total] 2]}]]
lappend lines [format "%-44s %9.3f mW  (%s)" "fixed macro figures" $fixed_mw [join $fixed_terms {, }]]
lappend lines [format "%-44s %9.3f mW" "IDLE TOTAL without fixed macro figures" $total_mw]
lappend lines [format "%-44s %9.3f mW" "IDLE TOTAL with fixed macro figures" [expr {$total_mw + $fixed_mw}]]
lappend lines ""
lappend lines "The memories have typical-only views, so every figure through them is an estimate."

set channel [open $report.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $report.new $report
puts [join $lines \n]
