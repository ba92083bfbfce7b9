# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# core_clk
# =============================================================================

source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  10   [get_clocks core_clk]

# The OCC's mode switch passes the PLL clock once func_enable has risen
# after reset, and its test branch stays closed while test_mode is low.
set_case_analysis 1 [get_pins {u_core_occ.u_mode_switch/A2}]
set_case_analysis 0 [get_pins {u_core_occ.u_mode_switch/B2}]

# =============================================================================
# fm_clk
# =============================================================================

create_clock -name fm_clk -period 1000 [get_ports fm_clk]
set_clock_uncertainty -setup 30 [get_clocks fm_clk]
set_clock_uncertainty -hold  10 [get_clocks fm_clk]

# Same mode switch as in the core OCC
set_case_analysis 1 [get_pins {u_fm_occ.u_mode_switch/A2}]
set_case_analysis 0 [get_pins {u_fm_occ.u_mode_switch/B2}]

# =============================================================================
# px_clk and apb_clk
# =============================================================================

create_clock -name px_clk -period 3333 [get_ports px_clk]
set_clock_uncertainty -setup 100 [get_clocks px_clk]
set_clock_uncertainty -hold  10  [get_clocks px_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [get_clocks apb_clk]

# =============================================================================
# Mode
# =============================================================================

# Functional operation holds the test pins low, which selects the port
# clocks in both clock muxes and the pulse path in both OCC scan muxes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches only clock-mux inputs that test_mode = 0 deselects, so
# it is held low here and starts no path.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# =============================================================================
# Pixel port
# =============================================================================

set pixel_inputs [get_ports {px_valid px_data[*] px_sof px_eol}]
set pixel_clock  [at_mean_arrival px_clk]
set_input_delay  {*}$pixel_clock -max 1350 $pixel_inputs
set_input_delay  {*}$pixel_clock -min 0    $pixel_inputs
set_output_delay {*}$pixel_clock -max 1500 [get_ports px_ready]
set_output_delay {*}$pixel_clock -min 0    [get_ports px_ready]

# =============================================================================
# Frame-memory port
# =============================================================================

set memory_outputs [get_ports {fm_valid fm_addr[*] fm_data[*]}]
set memory_clock   [at_mean_arrival fm_clk]
set_output_delay {*}$memory_clock -max 500 $memory_outputs
set_output_delay {*}$memory_clock -min 0   $memory_outputs
set_input_delay  {*}$memory_clock -max 450 [get_ports fm_grant]
set_input_delay  {*}$memory_clock -min 0   [get_ports fm_grant]

# =============================================================================
# APB
# =============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb_timing  [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_timing -max 4000 $apb_inputs
set_input_delay  {*}$apb_timing -min 0    $apb_inputs
set_output_delay {*}$apb_timing -max 4000 $apb_outputs
set_output_delay {*}$apb_timing -min 0    $apb_outputs

# =============================================================================
# Test and resets
# =============================================================================

# scan_en = 0 deselects every SI pin, and the tester strobes scan_out only
# in shift, so the scan ports carry nothing here. They are timed against
# core_clk with a nominal 100 ps only to keep them constrained.
set scan_clock [at_mean_arrival core_clk]
set_input_delay  {*}$scan_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0   [get_ports {scan_out[*]}]

# The resets assert asynchronously and are released through synchronizers,
# and occ_two_pulses is static while the clocks run. Each is bounded to the
# fastest clock period and has no hold check.
set async_inputs [get_ports {px_rst_n core_rst_n fm_rst_n apb_rst_n occ_two_pulses}]
set_input_delay 0 $async_inputs
# Bounded to the fastest clock period
set_max_delay -ignore_clock_latency 1000 -from $async_inputs
# No hold check across this bound
set_false_path -hold -from $async_inputs

# =============================================================================
# Clock domain crossings
# =============================================================================

# The pixel FIFO carries beats and Gray pointers between px_clk and core_clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks px_clk] -to [get_clocks core_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks px_clk] -to [get_clocks core_clk]
# FIFO read pointer back to the write side
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks px_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks px_clk]

# The rate buffers and the settings handshake cross between core_clk and fm_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fm_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fm_clk]
# Rate-buffer read pointers and frame-writer generations
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fm_clk] -to [get_clocks core_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks fm_clk] -to [get_clocks core_clk]

# The committed settings and load handshake cross from apb_clk to core_clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Load request and error toggles
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Frame-done toggle and last buffer to the register file
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fm_clk] -to [get_clocks apb_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks fm_clk] -to [get_clocks apb_clk]

# Scan lockup latches join the fm_clk tree to the px_clk tree and that one
# to the apb_clk tree on scan data alone, which scan_en = 0 deselects. These
# crossings get the faster clock's period as a bound and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fm_clk] -to [get_clocks px_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks fm_clk] -to [get_clocks px_clk]
# Lockup latch from the px_clk tree to the apb_clk tree
set_max_delay -ignore_clock_latency 3333 -from [get_clocks px_clk] -to [get_clocks apb_clk]
# No hold check across this bound
set_false_path -hold -from [get_clocks px_clk] -to [get_clocks apb_clk]
