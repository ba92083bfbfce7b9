# -----------------------------------------------------------------------------
# equiv_prepare.tcl : libraries, netlist copy and job for eqcheck
# -----------------------------------------------------------------------------
# tclsh tools/equiv_prepare.tcl libs
# tclsh tools/equiv_prepare.tcl netlist PLACED.v COPY.v
# tclsh tools/equiv_prepare.tcl job WALL_SECONDS THREADS

source flow/settings.tcl

set clocks {core_clk fm_clk px_clk apb_clk scan_clk}

switch [lindex $argv 0] {
    libs {
        puts [join [concat $slow_libs $macro_libs] " "]
    }
    netlist {
        # The scan outputs are added by layout, so they leave the copy as
        # they left the reference: port and declaration become a wire.
        lassign [lrange $argv 1 2] placed copy
        set in [open $placed]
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
            error "scan_out not found where expected in $placed"
        }
        set out [open $copy w]
        puts -nonewline $out $header$body
        close $out
    }
    job {
        lassign [lrange $argv 1 2] wall threads
        set libs [lmap lib [concat $slow_libs $macro_libs] { string cat "'" $lib "'" }]
        puts "input_paths:"
        puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
        puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
        puts "verilog_design1_top: '$design_top'"
        puts "verilog_design2_top: '$design_top'"
        puts "liberty_files: \[[join $libs {, }]\]"
        puts "mode: replace"
        puts "golden_x: free"
        puts "coarse_cells: true"
        puts "clock: \[[join $clocks {, }]\]"
        puts "control_rule: off"
        puts "constants: {$scan_enable_port: 0}"
        puts "hints: \['in/stages'\]"
        puts "threads: $threads"
        puts "budget_wall_s: $wall"
        puts "report_json: 'report.json'"
    }
    default {
        error "usage: equiv_prepare.tcl libs | netlist PLACED COPY | job WALL THREADS"
    }
}
