# -----------------------------------------------------------------------------
# capricorn_fbc.toml : sign-off configuration of the implementation
# -----------------------------------------------------------------------------

include = "signoff/capricorn_fbc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# =============================================================================
# Clocks in shift
# =============================================================================

# The PLLs keep running through shift and clock the OCCs' control flops, so
# their clocks exist in that mode too, with their functional limits.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = ["fm_clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# =============================================================================
# Port budgets in the test modes
# =============================================================================

# The tester drives and strobes every data pin on scan_clk.
[[timing.port]]
name = ["px_valid", "px_data", "px_sof", "px_eol", "fm_grant", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "scan_in"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["px_ready", "fm_valid", "fm_addr", "fm_data", "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq", "scan_out"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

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
# Power
# =============================================================================

# Bumps at 40 um in a VDD and VSS checkerboard, each fed on the M9 straps
# of its net under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 18.620, 20.000], ["M9", 28.620, 20.000], ["M9", 98.620, 20.000], ["M9", 108.620, 20.000],
    ["M9", 178.620, 20.000], ["M9", 188.620, 20.000], ["M9", 58.620, 60.000], ["M9", 68.620, 60.000],
    ["M9", 138.620, 60.000], ["M9", 148.620, 60.000], ["M9", 218.620, 60.000], ["M9", 228.620, 60.000],
    ["M9", 18.620, 100.000], ["M9", 28.620, 100.000], ["M9", 98.620, 100.000], ["M9", 108.620, 100.000],
    ["M9", 178.620, 100.000], ["M9", 188.620, 100.000], ["M9", 58.620, 140.000], ["M9", 68.620, 140.000],
    ["M9", 138.620, 140.000], ["M9", 148.620, 140.000], ["M9", 218.620, 140.000], ["M9", 228.620, 140.000],
]
sources.VSS = [
    ["M9", 53.620, 20.000], ["M9", 63.620, 20.000], ["M9", 133.620, 20.000], ["M9", 143.620, 20.000],
    ["M9", 213.620, 20.000], ["M9", 223.620, 20.000], ["M9", 13.620, 60.000], ["M9", 23.620, 60.000],
    ["M9", 93.620, 60.000], ["M9", 103.620, 60.000], ["M9", 173.620, 60.000], ["M9", 183.620, 60.000],
    ["M9", 53.620, 100.000], ["M9", 63.620, 100.000], ["M9", 133.620, 100.000], ["M9", 143.620, 100.000],
    ["M9", 213.620, 100.000], ["M9", 223.620, 100.000], ["M9", 13.620, 140.000], ["M9", 23.620, 140.000],
    ["M9", 93.620, 140.000], ["M9", 103.620, 140.000], ["M9", 173.620, 140.000], ["M9", 183.620, 140.000],
]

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
from = ["fm_grant", "u_frame_writer.fm_valid", "u_frame_writer.fm_data", "u_frame_writer.fm_addr", "*"]
to = ["u_frame_writer.grant_q", "fm_valid", "fm_data", "fm_addr", "scan_out"]
reason = "tester inputs static and outputs strobed after the capture pulses"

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
from = ["u_registers.committed", "u_registers.last_buffer_q"]
reason = "committed settings, held while the synchronized load acknowledge lets the loader sample them"

[[crossing]]
scheme = "qualified"
from = ["u_settings.pending", "u_settings.pending_buffer"]
reason = "pending settings, held until the frame writer's synchronized generation takes them"
