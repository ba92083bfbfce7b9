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

# The chip feeds the M9 straps through contacts of 16 um at 40 um, VDD and
# VSS in a checkerboard, at any offset against the block. The sources are the
# points 2 um apart along each strap whose centre line lies under a contact of
# its net, at the offset that feeds the fewest straps. They are written by
# signoff/feed_pattern.py (make feed-sources).
# Feed offsets: VDD (54.70, 12.00), VSS (14.70, 12.00) um from the die origin
[power]
sources.VDD = [
    ["M9", 18.620, 45.000], ["M9", 18.620, 47.000], ["M9", 18.620, 49.000], ["M9", 18.620, 51.000],
    ["M9", 18.620, 53.000], ["M9", 18.620, 55.000], ["M9", 18.620, 57.000], ["M9", 18.620, 59.000],
    ["M9", 12.620, 45.000], ["M9", 12.620, 47.000], ["M9", 12.620, 49.000], ["M9", 12.620, 51.000],
    ["M9", 12.620, 53.000], ["M9", 12.620, 55.000], ["M9", 12.620, 57.000], ["M9", 12.620, 59.000],
    ["M9", 18.620, 125.000], ["M9", 18.620, 127.000], ["M9", 18.620, 129.000], ["M9", 18.620, 131.000],
    ["M9", 18.620, 133.000], ["M9", 18.620, 135.000], ["M9", 18.620, 137.000], ["M9", 18.620, 139.000],
    ["M9", 12.620, 125.000], ["M9", 12.620, 127.000], ["M9", 12.620, 129.000], ["M9", 12.620, 131.000],
    ["M9", 12.620, 133.000], ["M9", 12.620, 135.000], ["M9", 12.620, 137.000], ["M9", 12.620, 139.000],
    ["M9", 60.620, 5.000], ["M9", 60.620, 7.000], ["M9", 60.620, 9.000], ["M9", 60.620, 11.000],
    ["M9", 60.620, 13.000], ["M9", 60.620, 15.000], ["M9", 60.620, 17.000], ["M9", 60.620, 19.000],
    ["M9", 54.620, 5.000], ["M9", 54.620, 7.000], ["M9", 54.620, 9.000], ["M9", 54.620, 11.000],
    ["M9", 54.620, 13.000], ["M9", 54.620, 15.000], ["M9", 54.620, 17.000], ["M9", 54.620, 19.000],
    ["M9", 48.620, 5.000], ["M9", 48.620, 7.000], ["M9", 48.620, 9.000], ["M9", 48.620, 11.000],
    ["M9", 48.620, 13.000], ["M9", 48.620, 15.000], ["M9", 48.620, 17.000], ["M9", 48.620, 19.000],
    ["M9", 60.620, 85.000], ["M9", 60.620, 87.000], ["M9", 60.620, 89.000], ["M9", 60.620, 91.000],
    ["M9", 60.620, 93.000], ["M9", 60.620, 95.000], ["M9", 60.620, 97.000], ["M9", 60.620, 99.000],
    ["M9", 54.620, 85.000], ["M9", 54.620, 87.000], ["M9", 54.620, 89.000], ["M9", 54.620, 91.000],
    ["M9", 54.620, 93.000], ["M9", 54.620, 95.000], ["M9", 54.620, 97.000], ["M9", 54.620, 99.000],
    ["M9", 48.620, 85.000], ["M9", 48.620, 87.000], ["M9", 48.620, 89.000], ["M9", 48.620, 91.000],
    ["M9", 48.620, 93.000], ["M9", 48.620, 95.000], ["M9", 48.620, 97.000], ["M9", 48.620, 99.000],
    ["M9", 102.620, 45.000], ["M9", 102.620, 47.000], ["M9", 102.620, 49.000], ["M9", 102.620, 51.000],
    ["M9", 102.620, 53.000], ["M9", 102.620, 55.000], ["M9", 102.620, 57.000], ["M9", 102.620, 59.000],
    ["M9", 96.620, 45.000], ["M9", 96.620, 47.000], ["M9", 96.620, 49.000], ["M9", 96.620, 51.000],
    ["M9", 96.620, 53.000], ["M9", 96.620, 55.000], ["M9", 96.620, 57.000], ["M9", 96.620, 59.000],
    ["M9", 90.620, 45.000], ["M9", 90.620, 47.000], ["M9", 90.620, 49.000], ["M9", 90.620, 51.000],
    ["M9", 90.620, 53.000], ["M9", 90.620, 55.000], ["M9", 90.620, 57.000], ["M9", 90.620, 59.000],
    ["M9", 102.620, 125.000], ["M9", 102.620, 127.000], ["M9", 102.620, 129.000], ["M9", 102.620, 131.000],
    ["M9", 102.620, 133.000], ["M9", 102.620, 135.000], ["M9", 102.620, 137.000], ["M9", 102.620, 139.000],
    ["M9", 96.620, 125.000], ["M9", 96.620, 127.000], ["M9", 96.620, 129.000], ["M9", 96.620, 131.000],
    ["M9", 96.620, 133.000], ["M9", 96.620, 135.000], ["M9", 96.620, 137.000], ["M9", 96.620, 139.000],
    ["M9", 90.620, 125.000], ["M9", 90.620, 127.000], ["M9", 90.620, 129.000], ["M9", 90.620, 131.000],
    ["M9", 90.620, 133.000], ["M9", 90.620, 135.000], ["M9", 90.620, 137.000], ["M9", 90.620, 139.000],
    ["M9", 138.620, 5.000], ["M9", 138.620, 7.000], ["M9", 138.620, 9.000], ["M9", 138.620, 11.000],
    ["M9", 138.620, 13.000], ["M9", 138.620, 15.000], ["M9", 138.620, 17.000], ["M9", 138.620, 19.000],
    ["M9", 132.620, 5.000], ["M9", 132.620, 7.000], ["M9", 132.620, 9.000], ["M9", 132.620, 11.000],
    ["M9", 132.620, 13.000], ["M9", 132.620, 15.000], ["M9", 132.620, 17.000], ["M9", 132.620, 19.000],
    ["M9", 138.620, 85.000], ["M9", 138.620, 87.000], ["M9", 138.620, 89.000], ["M9", 138.620, 91.000],
    ["M9", 138.620, 93.000], ["M9", 138.620, 95.000], ["M9", 138.620, 97.000], ["M9", 138.620, 99.000],
    ["M9", 132.620, 85.000], ["M9", 132.620, 87.000], ["M9", 132.620, 89.000], ["M9", 132.620, 91.000],
    ["M9", 132.620, 93.000], ["M9", 132.620, 95.000], ["M9", 132.620, 97.000], ["M9", 132.620, 99.000],
    ["M9", 180.620, 45.000], ["M9", 180.620, 47.000], ["M9", 180.620, 49.000], ["M9", 180.620, 51.000],
    ["M9", 180.620, 53.000], ["M9", 180.620, 55.000], ["M9", 180.620, 57.000], ["M9", 180.620, 59.000],
    ["M9", 174.620, 45.000], ["M9", 174.620, 47.000], ["M9", 174.620, 49.000], ["M9", 174.620, 51.000],
    ["M9", 174.620, 53.000], ["M9", 174.620, 55.000], ["M9", 174.620, 57.000], ["M9", 174.620, 59.000],
    ["M9", 168.620, 45.000], ["M9", 168.620, 47.000], ["M9", 168.620, 49.000], ["M9", 168.620, 51.000],
    ["M9", 168.620, 53.000], ["M9", 168.620, 55.000], ["M9", 168.620, 57.000], ["M9", 168.620, 59.000],
    ["M9", 180.620, 125.000], ["M9", 180.620, 127.000], ["M9", 180.620, 129.000], ["M9", 180.620, 131.000],
    ["M9", 180.620, 133.000], ["M9", 180.620, 135.000], ["M9", 180.620, 137.000], ["M9", 180.620, 139.000],
    ["M9", 174.620, 125.000], ["M9", 174.620, 127.000], ["M9", 174.620, 129.000], ["M9", 174.620, 131.000],
    ["M9", 174.620, 133.000], ["M9", 174.620, 135.000], ["M9", 174.620, 137.000], ["M9", 174.620, 139.000],
    ["M9", 168.620, 125.000], ["M9", 168.620, 127.000], ["M9", 168.620, 129.000], ["M9", 168.620, 131.000],
    ["M9", 168.620, 133.000], ["M9", 168.620, 135.000], ["M9", 168.620, 137.000], ["M9", 168.620, 139.000],
    ["M9", 222.620, 5.000], ["M9", 222.620, 7.000], ["M9", 222.620, 9.000], ["M9", 222.620, 11.000],
    ["M9", 222.620, 13.000], ["M9", 222.620, 15.000], ["M9", 222.620, 17.000], ["M9", 222.620, 19.000],
    ["M9", 216.620, 5.000], ["M9", 216.620, 7.000], ["M9", 216.620, 9.000], ["M9", 216.620, 11.000],
    ["M9", 216.620, 13.000], ["M9", 216.620, 15.000], ["M9", 216.620, 17.000], ["M9", 216.620, 19.000],
    ["M9", 210.620, 5.000], ["M9", 210.620, 7.000], ["M9", 210.620, 9.000], ["M9", 210.620, 11.000],
    ["M9", 210.620, 13.000], ["M9", 210.620, 15.000], ["M9", 210.620, 17.000], ["M9", 210.620, 19.000],
    ["M9", 222.620, 85.000], ["M9", 222.620, 87.000], ["M9", 222.620, 89.000], ["M9", 222.620, 91.000],
    ["M9", 222.620, 93.000], ["M9", 222.620, 95.000], ["M9", 222.620, 97.000], ["M9", 222.620, 99.000],
    ["M9", 216.620, 85.000], ["M9", 216.620, 87.000], ["M9", 216.620, 89.000], ["M9", 216.620, 91.000],
    ["M9", 216.620, 93.000], ["M9", 216.620, 95.000], ["M9", 216.620, 97.000], ["M9", 216.620, 99.000],
    ["M9", 210.620, 85.000], ["M9", 210.620, 87.000], ["M9", 210.620, 89.000], ["M9", 210.620, 91.000],
    ["M9", 210.620, 93.000], ["M9", 210.620, 95.000], ["M9", 210.620, 97.000], ["M9", 210.620, 99.000],
]
sources.VSS = [
    ["M9", 21.620, 45.000], ["M9", 21.620, 47.000], ["M9", 21.620, 49.000], ["M9", 21.620, 51.000],
    ["M9", 21.620, 53.000], ["M9", 21.620, 55.000], ["M9", 21.620, 57.000], ["M9", 21.620, 59.000],
    ["M9", 15.620, 45.000], ["M9", 15.620, 47.000], ["M9", 15.620, 49.000], ["M9", 15.620, 51.000],
    ["M9", 15.620, 53.000], ["M9", 15.620, 55.000], ["M9", 15.620, 57.000], ["M9", 15.620, 59.000],
    ["M9", 9.620, 45.000], ["M9", 9.620, 47.000], ["M9", 9.620, 49.000], ["M9", 9.620, 51.000],
    ["M9", 9.620, 53.000], ["M9", 9.620, 55.000], ["M9", 9.620, 57.000], ["M9", 9.620, 59.000],
    ["M9", 21.620, 125.000], ["M9", 21.620, 127.000], ["M9", 21.620, 129.000], ["M9", 21.620, 131.000],
    ["M9", 21.620, 133.000], ["M9", 21.620, 135.000], ["M9", 21.620, 137.000], ["M9", 21.620, 139.000],
    ["M9", 15.620, 125.000], ["M9", 15.620, 127.000], ["M9", 15.620, 129.000], ["M9", 15.620, 131.000],
    ["M9", 15.620, 133.000], ["M9", 15.620, 135.000], ["M9", 15.620, 137.000], ["M9", 15.620, 139.000],
    ["M9", 9.620, 125.000], ["M9", 9.620, 127.000], ["M9", 9.620, 129.000], ["M9", 9.620, 131.000],
    ["M9", 9.620, 133.000], ["M9", 9.620, 135.000], ["M9", 9.620, 137.000], ["M9", 9.620, 139.000],
    ["M9", 57.620, 5.000], ["M9", 57.620, 7.000], ["M9", 57.620, 9.000], ["M9", 57.620, 11.000],
    ["M9", 57.620, 13.000], ["M9", 57.620, 15.000], ["M9", 57.620, 17.000], ["M9", 57.620, 19.000],
    ["M9", 51.620, 5.000], ["M9", 51.620, 7.000], ["M9", 51.620, 9.000], ["M9", 51.620, 11.000],
    ["M9", 51.620, 13.000], ["M9", 51.620, 15.000], ["M9", 51.620, 17.000], ["M9", 51.620, 19.000],
    ["M9", 57.620, 85.000], ["M9", 57.620, 87.000], ["M9", 57.620, 89.000], ["M9", 57.620, 91.000],
    ["M9", 57.620, 93.000], ["M9", 57.620, 95.000], ["M9", 57.620, 97.000], ["M9", 57.620, 99.000],
    ["M9", 51.620, 85.000], ["M9", 51.620, 87.000], ["M9", 51.620, 89.000], ["M9", 51.620, 91.000],
    ["M9", 51.620, 93.000], ["M9", 51.620, 95.000], ["M9", 51.620, 97.000], ["M9", 51.620, 99.000],
    ["M9", 99.620, 45.000], ["M9", 99.620, 47.000], ["M9", 99.620, 49.000], ["M9", 99.620, 51.000],
    ["M9", 99.620, 53.000], ["M9", 99.620, 55.000], ["M9", 99.620, 57.000], ["M9", 99.620, 59.000],
    ["M9", 93.620, 45.000], ["M9", 93.620, 47.000], ["M9", 93.620, 49.000], ["M9", 93.620, 51.000],
    ["M9", 93.620, 53.000], ["M9", 93.620, 55.000], ["M9", 93.620, 57.000], ["M9", 93.620, 59.000],
    ["M9", 87.620, 45.000], ["M9", 87.620, 47.000], ["M9", 87.620, 49.000], ["M9", 87.620, 51.000],
    ["M9", 87.620, 53.000], ["M9", 87.620, 55.000], ["M9", 87.620, 57.000], ["M9", 87.620, 59.000],
    ["M9", 99.620, 125.000], ["M9", 99.620, 127.000], ["M9", 99.620, 129.000], ["M9", 99.620, 131.000],
    ["M9", 99.620, 133.000], ["M9", 99.620, 135.000], ["M9", 99.620, 137.000], ["M9", 99.620, 139.000],
    ["M9", 93.620, 125.000], ["M9", 93.620, 127.000], ["M9", 93.620, 129.000], ["M9", 93.620, 131.000],
    ["M9", 93.620, 133.000], ["M9", 93.620, 135.000], ["M9", 93.620, 137.000], ["M9", 93.620, 139.000],
    ["M9", 87.620, 125.000], ["M9", 87.620, 127.000], ["M9", 87.620, 129.000], ["M9", 87.620, 131.000],
    ["M9", 87.620, 133.000], ["M9", 87.620, 135.000], ["M9", 87.620, 137.000], ["M9", 87.620, 139.000],
    ["M9", 141.620, 5.000], ["M9", 141.620, 7.000], ["M9", 141.620, 9.000], ["M9", 141.620, 11.000],
    ["M9", 141.620, 13.000], ["M9", 141.620, 15.000], ["M9", 141.620, 17.000], ["M9", 141.620, 19.000],
    ["M9", 135.620, 5.000], ["M9", 135.620, 7.000], ["M9", 135.620, 9.000], ["M9", 135.620, 11.000],
    ["M9", 135.620, 13.000], ["M9", 135.620, 15.000], ["M9", 135.620, 17.000], ["M9", 135.620, 19.000],
    ["M9", 129.620, 5.000], ["M9", 129.620, 7.000], ["M9", 129.620, 9.000], ["M9", 129.620, 11.000],
    ["M9", 129.620, 13.000], ["M9", 129.620, 15.000], ["M9", 129.620, 17.000], ["M9", 129.620, 19.000],
    ["M9", 141.620, 85.000], ["M9", 141.620, 87.000], ["M9", 141.620, 89.000], ["M9", 141.620, 91.000],
    ["M9", 141.620, 93.000], ["M9", 141.620, 95.000], ["M9", 141.620, 97.000], ["M9", 141.620, 99.000],
    ["M9", 135.620, 85.000], ["M9", 135.620, 87.000], ["M9", 135.620, 89.000], ["M9", 135.620, 91.000],
    ["M9", 135.620, 93.000], ["M9", 135.620, 95.000], ["M9", 135.620, 97.000], ["M9", 135.620, 99.000],
    ["M9", 129.620, 85.000], ["M9", 129.620, 87.000], ["M9", 129.620, 89.000], ["M9", 129.620, 91.000],
    ["M9", 129.620, 93.000], ["M9", 129.620, 95.000], ["M9", 129.620, 97.000], ["M9", 129.620, 99.000],
    ["M9", 177.620, 45.000], ["M9", 177.620, 47.000], ["M9", 177.620, 49.000], ["M9", 177.620, 51.000],
    ["M9", 177.620, 53.000], ["M9", 177.620, 55.000], ["M9", 177.620, 57.000], ["M9", 177.620, 59.000],
    ["M9", 171.620, 45.000], ["M9", 171.620, 47.000], ["M9", 171.620, 49.000], ["M9", 171.620, 51.000],
    ["M9", 171.620, 53.000], ["M9", 171.620, 55.000], ["M9", 171.620, 57.000], ["M9", 171.620, 59.000],
    ["M9", 177.620, 125.000], ["M9", 177.620, 127.000], ["M9", 177.620, 129.000], ["M9", 177.620, 131.000],
    ["M9", 177.620, 133.000], ["M9", 177.620, 135.000], ["M9", 177.620, 137.000], ["M9", 177.620, 139.000],
    ["M9", 171.620, 125.000], ["M9", 171.620, 127.000], ["M9", 171.620, 129.000], ["M9", 171.620, 131.000],
    ["M9", 171.620, 133.000], ["M9", 171.620, 135.000], ["M9", 171.620, 137.000], ["M9", 171.620, 139.000],
    ["M9", 219.620, 5.000], ["M9", 219.620, 7.000], ["M9", 219.620, 9.000], ["M9", 219.620, 11.000],
    ["M9", 219.620, 13.000], ["M9", 219.620, 15.000], ["M9", 219.620, 17.000], ["M9", 219.620, 19.000],
    ["M9", 213.620, 5.000], ["M9", 213.620, 7.000], ["M9", 213.620, 9.000], ["M9", 213.620, 11.000],
    ["M9", 213.620, 13.000], ["M9", 213.620, 15.000], ["M9", 213.620, 17.000], ["M9", 213.620, 19.000],
    ["M9", 207.620, 5.000], ["M9", 207.620, 7.000], ["M9", 207.620, 9.000], ["M9", 207.620, 11.000],
    ["M9", 207.620, 13.000], ["M9", 207.620, 15.000], ["M9", 207.620, 17.000], ["M9", 207.620, 19.000],
    ["M9", 219.620, 85.000], ["M9", 219.620, 87.000], ["M9", 219.620, 89.000], ["M9", 219.620, 91.000],
    ["M9", 219.620, 93.000], ["M9", 219.620, 95.000], ["M9", 219.620, 97.000], ["M9", 219.620, 99.000],
    ["M9", 213.620, 85.000], ["M9", 213.620, 87.000], ["M9", 213.620, 89.000], ["M9", 213.620, 91.000],
    ["M9", 213.620, 93.000], ["M9", 213.620, 95.000], ["M9", 213.620, 97.000], ["M9", 213.620, 99.000],
    ["M9", 207.620, 85.000], ["M9", 207.620, 87.000], ["M9", 207.620, 89.000], ["M9", 207.620, 91.000],
    ["M9", 207.620, 93.000], ["M9", 207.620, 95.000], ["M9", 207.620, 97.000], ["M9", 207.620, 99.000],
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
