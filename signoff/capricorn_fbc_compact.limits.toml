# Capricorn-FBC compact derivative: sign-off limits. Those of the statement
# of work, with a smaller outline for die cost in place of the release's

kind = "block"
kit = "asap7"

# Planned size, about 48,000 cells; the sign-off allows 1.5 times it.
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# Clocks: periods, and uncertainty as [hold, setup], setup being 3% of the period

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = ["fm_clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["px_clk"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Pixel port, west edge: the receiver abuts

[[timing.port]]
name = ["px_valid", "px_data", "px_sof", "px_eol"]
modes = ["func"]
input_ns = [0.0, 1.35]

[[timing.port]]
name = ["px_ready"]
modes = ["func"]
output_ns = [0.0, 1.5]

# Frame-memory port, east edge: the store sits across a channel

[[timing.port]]
name = ["fm_valid", "fm_addr", "fm_data"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fm_grant"]
modes = ["func"]
input_ns = [0.0, 0.45]

# APB, south edge

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Sustained throughput of the workload run, input pixels per microsecond

[[goal]]
figure = "bench_throughput_mpix_s"
min = 1200

# Compact outline: 1.5:1, sized at 65% starting utilization of the frozen
# RTL's cells and macros (22,811 um2 at 56% of the release core), which gives
# a core of about 229.4 x 153.0 um and a die of at most 36,100 um2

[[goal]]
figure = "die_area_um2"
max = 36100
