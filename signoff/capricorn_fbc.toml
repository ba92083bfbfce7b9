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
# Power
# =============================================================================

# Bumps at 40 um in a VDD and VSS checkerboard, each fed on the M9 straps
# of its net under its 16 um pad, at points 2 um apart along each strap.
# The lists are written by signoff/write_bump_sources.py from the power-grid
# stage's bump list (make bump-sources).
[power]
sources.VDD = [
    ["M9", 18.620, 13.000], ["M9", 18.620, 15.000], ["M9", 18.620, 17.000], ["M9", 18.620, 19.000],
    ["M9", 18.620, 21.000], ["M9", 18.620, 23.000], ["M9", 18.620, 25.000], ["M9", 18.620, 27.000],
    ["M9", 28.620, 13.000], ["M9", 28.620, 15.000], ["M9", 28.620, 17.000], ["M9", 28.620, 19.000],
    ["M9", 28.620, 21.000], ["M9", 28.620, 23.000], ["M9", 28.620, 25.000], ["M9", 28.620, 27.000],
    ["M9", 98.620, 13.000], ["M9", 98.620, 15.000], ["M9", 98.620, 17.000], ["M9", 98.620, 19.000],
    ["M9", 98.620, 21.000], ["M9", 98.620, 23.000], ["M9", 98.620, 25.000], ["M9", 98.620, 27.000],
    ["M9", 108.620, 13.000], ["M9", 108.620, 15.000], ["M9", 108.620, 17.000], ["M9", 108.620, 19.000],
    ["M9", 108.620, 21.000], ["M9", 108.620, 23.000], ["M9", 108.620, 25.000], ["M9", 108.620, 27.000],
    ["M9", 178.620, 13.000], ["M9", 178.620, 15.000], ["M9", 178.620, 17.000], ["M9", 178.620, 19.000],
    ["M9", 178.620, 21.000], ["M9", 178.620, 23.000], ["M9", 178.620, 25.000], ["M9", 178.620, 27.000],
    ["M9", 188.620, 13.000], ["M9", 188.620, 15.000], ["M9", 188.620, 17.000], ["M9", 188.620, 19.000],
    ["M9", 188.620, 21.000], ["M9", 188.620, 23.000], ["M9", 188.620, 25.000], ["M9", 188.620, 27.000],
    ["M9", 58.620, 53.000], ["M9", 58.620, 55.000], ["M9", 58.620, 57.000], ["M9", 58.620, 59.000],
    ["M9", 58.620, 61.000], ["M9", 58.620, 63.000], ["M9", 58.620, 65.000], ["M9", 58.620, 67.000],
    ["M9", 68.620, 53.000], ["M9", 68.620, 55.000], ["M9", 68.620, 57.000], ["M9", 68.620, 59.000],
    ["M9", 68.620, 61.000], ["M9", 68.620, 63.000], ["M9", 68.620, 65.000], ["M9", 68.620, 67.000],
    ["M9", 138.620, 53.000], ["M9", 138.620, 55.000], ["M9", 138.620, 57.000], ["M9", 138.620, 59.000],
    ["M9", 138.620, 61.000], ["M9", 138.620, 63.000], ["M9", 138.620, 65.000], ["M9", 138.620, 67.000],
    ["M9", 148.620, 53.000], ["M9", 148.620, 55.000], ["M9", 148.620, 57.000], ["M9", 148.620, 59.000],
    ["M9", 148.620, 61.000], ["M9", 148.620, 63.000], ["M9", 148.620, 65.000], ["M9", 148.620, 67.000],
    ["M9", 218.620, 53.000], ["M9", 218.620, 55.000], ["M9", 218.620, 57.000], ["M9", 218.620, 59.000],
    ["M9", 218.620, 61.000], ["M9", 218.620, 63.000], ["M9", 218.620, 65.000], ["M9", 218.620, 67.000],
    ["M9", 228.620, 53.000], ["M9", 228.620, 55.000], ["M9", 228.620, 57.000], ["M9", 228.620, 59.000],
    ["M9", 228.620, 61.000], ["M9", 228.620, 63.000], ["M9", 228.620, 65.000], ["M9", 228.620, 67.000],
    ["M9", 18.620, 93.000], ["M9", 18.620, 95.000], ["M9", 18.620, 97.000], ["M9", 18.620, 99.000],
    ["M9", 18.620, 101.000], ["M9", 18.620, 103.000], ["M9", 18.620, 105.000], ["M9", 18.620, 107.000],
    ["M9", 28.620, 93.000], ["M9", 28.620, 95.000], ["M9", 28.620, 97.000], ["M9", 28.620, 99.000],
    ["M9", 28.620, 101.000], ["M9", 28.620, 103.000], ["M9", 28.620, 105.000], ["M9", 28.620, 107.000],
    ["M9", 98.620, 93.000], ["M9", 98.620, 95.000], ["M9", 98.620, 97.000], ["M9", 98.620, 99.000],
    ["M9", 98.620, 101.000], ["M9", 98.620, 103.000], ["M9", 98.620, 105.000], ["M9", 98.620, 107.000],
    ["M9", 108.620, 93.000], ["M9", 108.620, 95.000], ["M9", 108.620, 97.000], ["M9", 108.620, 99.000],
    ["M9", 108.620, 101.000], ["M9", 108.620, 103.000], ["M9", 108.620, 105.000], ["M9", 108.620, 107.000],
    ["M9", 178.620, 93.000], ["M9", 178.620, 95.000], ["M9", 178.620, 97.000], ["M9", 178.620, 99.000],
    ["M9", 178.620, 101.000], ["M9", 178.620, 103.000], ["M9", 178.620, 105.000], ["M9", 178.620, 107.000],
    ["M9", 188.620, 93.000], ["M9", 188.620, 95.000], ["M9", 188.620, 97.000], ["M9", 188.620, 99.000],
    ["M9", 188.620, 101.000], ["M9", 188.620, 103.000], ["M9", 188.620, 105.000], ["M9", 188.620, 107.000],
    ["M9", 58.620, 133.000], ["M9", 58.620, 135.000], ["M9", 58.620, 137.000], ["M9", 58.620, 139.000],
    ["M9", 58.620, 141.000], ["M9", 58.620, 143.000], ["M9", 58.620, 145.000], ["M9", 58.620, 147.000],
    ["M9", 68.620, 133.000], ["M9", 68.620, 135.000], ["M9", 68.620, 137.000], ["M9", 68.620, 139.000],
    ["M9", 68.620, 141.000], ["M9", 68.620, 143.000], ["M9", 68.620, 145.000], ["M9", 68.620, 147.000],
    ["M9", 138.620, 133.000], ["M9", 138.620, 135.000], ["M9", 138.620, 137.000], ["M9", 138.620, 139.000],
    ["M9", 138.620, 141.000], ["M9", 138.620, 143.000], ["M9", 138.620, 145.000], ["M9", 138.620, 147.000],
    ["M9", 148.620, 133.000], ["M9", 148.620, 135.000], ["M9", 148.620, 137.000], ["M9", 148.620, 139.000],
    ["M9", 148.620, 141.000], ["M9", 148.620, 143.000], ["M9", 148.620, 145.000], ["M9", 148.620, 147.000],
    ["M9", 218.620, 133.000], ["M9", 218.620, 135.000], ["M9", 218.620, 137.000], ["M9", 218.620, 139.000],
    ["M9", 218.620, 141.000], ["M9", 218.620, 143.000], ["M9", 218.620, 145.000], ["M9", 218.620, 147.000],
    ["M9", 228.620, 133.000], ["M9", 228.620, 135.000], ["M9", 228.620, 137.000], ["M9", 228.620, 139.000],
    ["M9", 228.620, 141.000], ["M9", 228.620, 143.000], ["M9", 228.620, 145.000], ["M9", 228.620, 147.000],
]
sources.VSS = [
    ["M9", 53.620, 13.000], ["M9", 53.620, 15.000], ["M9", 53.620, 17.000], ["M9", 53.620, 19.000],
    ["M9", 53.620, 21.000], ["M9", 53.620, 23.000], ["M9", 53.620, 25.000], ["M9", 53.620, 27.000],
    ["M9", 63.620, 13.000], ["M9", 63.620, 15.000], ["M9", 63.620, 17.000], ["M9", 63.620, 19.000],
    ["M9", 63.620, 21.000], ["M9", 63.620, 23.000], ["M9", 63.620, 25.000], ["M9", 63.620, 27.000],
    ["M9", 133.620, 13.000], ["M9", 133.620, 15.000], ["M9", 133.620, 17.000], ["M9", 133.620, 19.000],
    ["M9", 133.620, 21.000], ["M9", 133.620, 23.000], ["M9", 133.620, 25.000], ["M9", 133.620, 27.000],
    ["M9", 143.620, 13.000], ["M9", 143.620, 15.000], ["M9", 143.620, 17.000], ["M9", 143.620, 19.000],
    ["M9", 143.620, 21.000], ["M9", 143.620, 23.000], ["M9", 143.620, 25.000], ["M9", 143.620, 27.000],
    ["M9", 213.620, 13.000], ["M9", 213.620, 15.000], ["M9", 213.620, 17.000], ["M9", 213.620, 19.000],
    ["M9", 213.620, 21.000], ["M9", 213.620, 23.000], ["M9", 213.620, 25.000], ["M9", 213.620, 27.000],
    ["M9", 223.620, 13.000], ["M9", 223.620, 15.000], ["M9", 223.620, 17.000], ["M9", 223.620, 19.000],
    ["M9", 223.620, 21.000], ["M9", 223.620, 23.000], ["M9", 223.620, 25.000], ["M9", 223.620, 27.000],
    ["M9", 13.620, 53.000], ["M9", 13.620, 55.000], ["M9", 13.620, 57.000], ["M9", 13.620, 59.000],
    ["M9", 13.620, 61.000], ["M9", 13.620, 63.000], ["M9", 13.620, 65.000], ["M9", 13.620, 67.000],
    ["M9", 23.620, 53.000], ["M9", 23.620, 55.000], ["M9", 23.620, 57.000], ["M9", 23.620, 59.000],
    ["M9", 23.620, 61.000], ["M9", 23.620, 63.000], ["M9", 23.620, 65.000], ["M9", 23.620, 67.000],
    ["M9", 93.620, 53.000], ["M9", 93.620, 55.000], ["M9", 93.620, 57.000], ["M9", 93.620, 59.000],
    ["M9", 93.620, 61.000], ["M9", 93.620, 63.000], ["M9", 93.620, 65.000], ["M9", 93.620, 67.000],
    ["M9", 103.620, 53.000], ["M9", 103.620, 55.000], ["M9", 103.620, 57.000], ["M9", 103.620, 59.000],
    ["M9", 103.620, 61.000], ["M9", 103.620, 63.000], ["M9", 103.620, 65.000], ["M9", 103.620, 67.000],
    ["M9", 173.620, 53.000], ["M9", 173.620, 55.000], ["M9", 173.620, 57.000], ["M9", 173.620, 59.000],
    ["M9", 173.620, 61.000], ["M9", 173.620, 63.000], ["M9", 173.620, 65.000], ["M9", 173.620, 67.000],
    ["M9", 183.620, 53.000], ["M9", 183.620, 55.000], ["M9", 183.620, 57.000], ["M9", 183.620, 59.000],
    ["M9", 183.620, 61.000], ["M9", 183.620, 63.000], ["M9", 183.620, 65.000], ["M9", 183.620, 67.000],
    ["M9", 53.620, 93.000], ["M9", 53.620, 95.000], ["M9", 53.620, 97.000], ["M9", 53.620, 99.000],
    ["M9", 53.620, 101.000], ["M9", 53.620, 103.000], ["M9", 53.620, 105.000], ["M9", 53.620, 107.000],
    ["M9", 63.620, 93.000], ["M9", 63.620, 95.000], ["M9", 63.620, 97.000], ["M9", 63.620, 99.000],
    ["M9", 63.620, 101.000], ["M9", 63.620, 103.000], ["M9", 63.620, 105.000], ["M9", 63.620, 107.000],
    ["M9", 133.620, 93.000], ["M9", 133.620, 95.000], ["M9", 133.620, 97.000], ["M9", 133.620, 99.000],
    ["M9", 133.620, 101.000], ["M9", 133.620, 103.000], ["M9", 133.620, 105.000], ["M9", 133.620, 107.000],
    ["M9", 143.620, 93.000], ["M9", 143.620, 95.000], ["M9", 143.620, 97.000], ["M9", 143.620, 99.000],
    ["M9", 143.620, 101.000], ["M9", 143.620, 103.000], ["M9", 143.620, 105.000], ["M9", 143.620, 107.000],
    ["M9", 213.620, 93.000], ["M9", 213.620, 95.000], ["M9", 213.620, 97.000], ["M9", 213.620, 99.000],
    ["M9", 213.620, 101.000], ["M9", 213.620, 103.000], ["M9", 213.620, 105.000], ["M9", 213.620, 107.000],
    ["M9", 223.620, 93.000], ["M9", 223.620, 95.000], ["M9", 223.620, 97.000], ["M9", 223.620, 99.000],
    ["M9", 223.620, 101.000], ["M9", 223.620, 103.000], ["M9", 223.620, 105.000], ["M9", 223.620, 107.000],
    ["M9", 13.620, 133.000], ["M9", 13.620, 135.000], ["M9", 13.620, 137.000], ["M9", 13.620, 139.000],
    ["M9", 13.620, 141.000], ["M9", 13.620, 143.000], ["M9", 13.620, 145.000], ["M9", 13.620, 147.000],
    ["M9", 23.620, 133.000], ["M9", 23.620, 135.000], ["M9", 23.620, 137.000], ["M9", 23.620, 139.000],
    ["M9", 23.620, 141.000], ["M9", 23.620, 143.000], ["M9", 23.620, 145.000], ["M9", 23.620, 147.000],
    ["M9", 93.620, 133.000], ["M9", 93.620, 135.000], ["M9", 93.620, 137.000], ["M9", 93.620, 139.000],
    ["M9", 93.620, 141.000], ["M9", 93.620, 143.000], ["M9", 93.620, 145.000], ["M9", 93.620, 147.000],
    ["M9", 103.620, 133.000], ["M9", 103.620, 135.000], ["M9", 103.620, 137.000], ["M9", 103.620, 139.000],
    ["M9", 103.620, 141.000], ["M9", 103.620, 143.000], ["M9", 103.620, 145.000], ["M9", 103.620, 147.000],
    ["M9", 173.620, 133.000], ["M9", 173.620, 135.000], ["M9", 173.620, 137.000], ["M9", 173.620, 139.000],
    ["M9", 173.620, 141.000], ["M9", 173.620, 143.000], ["M9", 173.620, 145.000], ["M9", 173.620, 147.000],
    ["M9", 183.620, 133.000], ["M9", 183.620, 135.000], ["M9", 183.620, 137.000], ["M9", 183.620, 139.000],
    ["M9", 183.620, 141.000], ["M9", 183.620, 143.000], ["M9", 183.620, 145.000], ["M9", 183.620, 147.000],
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
from = ["u_registers.committed", "u_registers.last_buffer_q"]
reason = "committed settings, held while the synchronized load acknowledge lets the loader sample them"

[[crossing]]
scheme = "qualified"
from = ["u_settings.pending", "u_settings.pending_buffer"]
reason = "pending settings, held until the frame writer's synchronized generation takes them"
