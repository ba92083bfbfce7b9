# -----------------------------------------------------------------------------
# capricorn_fbc_common.toml : modes, ports, memories, scan and crossings
# -----------------------------------------------------------------------------
# Included by the configuration of each outline, speed grade and ECO, which
# adds its limits, its modes, its design, its layout files and its power feed.

# =============================================================================
# Clocks in shift
# =============================================================================

# The PLLs keep running through shift and clock the OCCs' control flops, so
# their clocks exist in that mode too, with their functional limits. The
# mode entries and core_clk's shift entry follow the speed grade, so they
# stand in the grade's own file (capricorn_fbc_grade_850.toml) or the
# level's configuration.
[[timing.clock]]
name = ["fm_clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# =============================================================================
# Port budgets in the test modes
# =============================================================================

# The tester drives and strobes every data pin on scan_clk, and the scan
# pins in shift only.
[[timing.port]]
name = ["px_valid", "px_data", "px_sof", "px_eol", "fm_grant", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["px_ready", "fm_valid", "fm_addr", "fm_data", "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Outside shift the scan ports carry nothing and are timed against core_clk
# with a nominal budget, only to keep them constrained.
[[timing.port]]
name = ["scan_in"]
modes = ["func", "capture"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

# =============================================================================
# Port drivers and loads, as in constraints/environment.sdc
# =============================================================================

# Pixel receiver abuts the west edge
[[timing.port]]
name = ["px_valid", "px_data", "px_sof", "px_eol"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["px_ready"]
load_ff = 2.0

# Frame store across a channel from the east edge
[[timing.port]]
name = ["fm_grant"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["fm_valid", "fm_addr", "fm_data"]
load_ff = 10.0

# SoC fabric
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"]
load_ff = 5.0

# Tester
[[timing.port]]
name = ["test_mode", "scan_en", "occ_two_pulses", "scan_in"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
load_ff = 5.0

# Clocks and resets
[[timing.port]]
name = ["core_clk", "fm_clk", "px_clk", "apb_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["px_rst_n", "core_rst_n", "fm_rst_n", "apb_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# =============================================================================
# Memories
# =============================================================================

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
# =============================================================================
# Scan
# =============================================================================

# Scan muxes, chains, lockup latches and the scan port buffers are put in
# by the flow after synthesis. The RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clear-flop scan muxes and the chains are added after synthesis"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# =============================================================================
# Clock-domain crossings
# =============================================================================

# In capture the tester holds every input static across the PLL pulses and
# strobes the outputs only once the pulses have ended, so these ports do
# not cross between running clocks.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["fm_grant", "u_frame_writer.fm_valid", "u_frame_writer.fm_data", "u_frame_writer.fm_addr"]
to = ["u_frame_writer.grant_q", "fm_valid", "fm_data", "fm_addr"]
reason = "tester inputs static and outputs strobed after the capture pulses"

# Outside shift the scan ports are timed against core_clk only to keep
# them constrained. scan_out then shows the last flop of a chain, which the
# tester strobes only in shift, whatever its domain.
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "last flop of a scan chain, strobed only in shift"

# The OCC's control flops are cleared by the raw pin reset because the
# domain's own synchronizer needs the clock that they pass. In func mode
# test_mode and scan_en are low, so each of them holds its reset value at
# release and cannot go metastable.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fm_rst_n"]
to = ["u_core_occ.*", "u_fm_occ.*"]
reason = "OCC control flops hold their reset value at release in func mode"

[[crossing]]
scheme = "reset"
from = ["px_rst_n", "core_rst_n", "fm_rst_n", "apb_rst_n"]
reason = "each reset is released through a synchronizer of the destination clock"

[[crossing]]
scheme = "static"
from = ["occ_two_pulses"]
reason = "set by the tester before shift and held through capture"

[[crossing]]
scheme = "synchroniser"
from = ["g_engine[*].u_rate_buffer.read_gray", "g_engine[*].u_rate_buffer.write_gray", "u_pixel_fifo.read_gray", "u_pixel_fifo.write_gray"]
reason = "Gray pointers of the pixel FIFO and the rate buffers"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_writer.frame_done_toggle", "u_frame_writer.last_buffer", "u_renderer.u_framer.error_toggle", "u_frame_writer.g_stream[*].u_stream.generation", "u_settings.pending_generation", "u_settings.apb_request", "u_registers.load_acknowledge"]
reason = "event toggles, stream generations and the settings handshake; the buffer bit is held until its toggle has passed"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entries"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.committed"]
reason = "committed settings, held while the synchronized load acknowledge lets the loader sample them"

[[crossing]]
scheme = "qualified"
from = ["u_settings.pending"]
reason = "pending settings, held until the frame writer's synchronized generation takes them"
