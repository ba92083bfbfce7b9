# -----------------------------------------------------------------------------
# capture.sdc : at-speed capture mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# core_clk
# =============================================================================

source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  10   [get_clocks core_clk]

# The OCC's mode switch passes its test branch, which carries the one or
# two gated PLL pulses while scan_en is low.
set_case_analysis 0 [get_pins {u_core_occ.u_mode_switch/A2}]
set_case_analysis 1 [get_pins {u_core_occ.u_mode_switch/B2}]

# =============================================================================
# fm_clk
# =============================================================================

create_clock -name fm_clk -period 1000 [get_ports fm_clk]
set_clock_uncertainty -setup 30 [get_clocks fm_clk]
set_clock_uncertainty -hold  10 [get_clocks fm_clk]

# Same mode switch as in the core OCC
set_case_analysis 0 [get_pins {u_fm_occ.u_mode_switch/A2}]
set_case_analysis 1 [get_pins {u_fm_occ.u_mode_switch/B2}]

# =============================================================================
# scan_clk
# =============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

# Capture holds test_mode high and scan_en low: the pixel and APB flops
# take scan_clk through the clock muxes, and the OCCs pass PLL pulses.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The eDP and fabric clocks reach only clock-mux inputs that test_mode = 1
# deselects, so they are held low here and start no path.
set_case_analysis 0 [get_ports {px_clk apb_clk}]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# =============================================================================
# Ports
# =============================================================================

# The tester drives and strobes every pin on scan_clk.
set tester_timing [at_mean_arrival scan_clk]
set tester_inputs [get_ports {px_valid px_data[*] px_sof px_eol fm_grant apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set tester_outputs [get_ports {px_ready fm_valid fm_addr[*] fm_data[*] apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$tester_timing -max 4000 $tester_inputs
set_input_delay  {*}$tester_timing -min 0    $tester_inputs
set_output_delay {*}$tester_timing -max 4000 $tester_outputs
set_output_delay {*}$tester_timing -min 0    $tester_outputs

# scan_en is low in capture, so scan_in reaches only deselected SI pins
# and scan_out shows a chain's last flop, which the tester strobes only in
# shift. They are timed against core_clk with a nominal 100 ps only to
# keep them constrained.
set scan_clock [at_mean_arrival core_clk]
set_input_delay  {*}$scan_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0   [get_ports {scan_out[*]}]

# =============================================================================
# Static test pin and resets
# =============================================================================

# occ_two_pulses is static while the clocks run, and the resets are held
# off by test_mode, so each is bounded to the fastest clock period and has
# no hold check.
set async_inputs [get_ports {px_rst_n core_rst_n fm_rst_n apb_rst_n occ_two_pulses}]
set_input_delay 0 $async_inputs
# Bounded to the fastest clock period
set_max_delay -ignore_clock_latency 1000 -from $async_inputs
# No hold check across this bound
set_false_path -hold -from $async_inputs

# =============================================================================
# Paths between domains
# =============================================================================

# Paths between domains are not captured: each OCC pulses only its own
# domain, and the pattern generator masks every flop fed from another
# domain, so these are bounded as crossings without a hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fm_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fm_clk]
# Not captured, for the same reason
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fm_clk] -to [get_clocks core_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks fm_clk] -to [get_clocks core_clk]

# Not captured: the pixel and APB flops take scan_clk edges while the PLL
# pulses reach the core and frame-memory flops.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks scan_clk] -to [get_clocks core_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
# Not captured, for the same reason
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks scan_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Not captured, for the same reason
set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to [get_clocks fm_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks fm_clk]
# Not captured, for the same reason
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fm_clk] -to [get_clocks scan_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks fm_clk] -to [get_clocks scan_clk]

# The tester strobes the outputs of the PLL domains a scan_clk period
# after the capture pulses, once they have settled, so these port paths
# are bounded by that period in place of the PLL's.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {core_clk fm_clk}] -to $tester_outputs
# The tester sets fm_grant a scan_clk period ahead of the capture pulses
set_max_delay -ignore_clock_latency 10000 -from [get_ports fm_grant] -to [get_clocks fm_clk]
