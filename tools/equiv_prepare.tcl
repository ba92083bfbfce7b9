# -----------------------------------------------------------------------------
# equiv_prepare.tcl : libraries, netlist copies and eqcheck jobs
# -----------------------------------------------------------------------------

source flow/settings.tcl

set clocks {core_clk fm_clk px_clk apb_clk scan_clk}

# =============================================================================
# Job keys
# =============================================================================

# Keys shared by both proofs. Five asynchronous clocks need control_rule off,
# so glitches and crossings are left to the crossing check.
proc common_keys {wall threads} {
    set libs [lmap lib [concat $::slow_libs $::macro_libs] { string cat "'" $lib "'" }]
    puts "verilog_design1_top: '$::design_top'"
    puts "verilog_design2_top: '$::design_top'"
    puts "liberty_files: \[[join $libs {, }]\]"
    puts "clock: \[[join $::clocks {, }]\]"
    puts "control_rule: off"
    puts "constants: {$::scan_enable_port: 0}"
    puts "threads: $threads"
    puts "budget_wall_s: $wall"
    puts "report_json: 'report.json'"
    puts "clock_gates: as_enables"
}

switch [lindex $argv 0] {
    libs {
        puts [join [concat $slow_libs $macro_libs] " "]
    }

    netlist {
        # The scan outputs are added by the flow, so they leave the copy as
        # they left the reference: port and declaration become a wire.
        lassign [lrange $argv 1 2] source copy
        set in [open $source]
        set text [read $in]
        close $in
        set header_end [string first ");" $text]
        set header [string range $text 0 $header_end]
        set header [regsub {,\s*scan_out\)} $header ")"]
        set header [regsub {\(\s*scan_out,} $header "("]
        set header [regsub {\s+scan_out,} $header ""]
        set body [string range $text [expr {$header_end + 1}] end]
        set body [regsub -line {^\s*output\s+\[15:0\]\s+scan_out;} $body " wire \[15:0\] scan_out;"]
        if {[regexp {[(,\s]scan_out[,)]} $header] || ![string match "* wire \\\[15:0\\\] scan_out;*" $body]} {
            error "scan_out not found where expected in $source"
        }
        set out [open $copy w]
        puts -nonewline $out $header$body
        close $out
    }

    synthesis {
        # RTL reference against the synthesized netlist, guided by the
        # synthesis stages and clock-gate hints of the same run
        lassign [lrange $argv 1 2] wall threads
        puts "input_paths:"
        puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
        puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
        common_keys $wall $threads
        puts "mode: replace"
        puts "golden_x: free"
        puts "coarse_cells: true"
        puts "hints: \['in/hints'\]"
    }

    through {
        # Another level's synthesized netlist of the same RTL against this
        # one. The golden is gate-level, so it is read as cells.
        lassign [lrange $argv 1 2] wall threads
        puts "input_paths:"
        puts "  - \['in/golden.v', 'in/ref.v.boxes'\]"
        puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
        common_keys $wall $threads
        puts "mode: replace"
        puts "golden_x: free"
        puts "coarse_cells: false"
    }

    layout {
        # Synthesized against placed or routed netlist. The scan chains'
        # lockup latches have no partner in the synthesized netlist, so a
        # one-to-one pairing stays undecided; registers are matched freely
        # after the settling ticks instead.
        lassign [lrange $argv 1 2] wall threads
        puts "input_paths:"
        puts "  - 'in/synth.v'"
        puts "  - 'in/place.v'"
        common_keys $wall $threads
        puts "mode: settled"
        puts "registers: free"
    }

    default {
        error "usage: equiv_prepare.tcl libs | netlist SOURCE COPY | synthesis|through|layout WALL THREADS"
    }
}
