# ------------------------------------------------------------------------
# feu_channel.limits.toml: channel partition sign-off limits
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

# Static drop: 1.0% here and 2.0% at the top, 3% per rail in all
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.5

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------

[[goal]]
figure = "bench_pair_cycles"
max    = 25600

[[goal]]
figure = "bench_pass_cycles"
max    = 560

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

# The die at 54% utilization of the core (standard cells, taps and SRAMs
# of the routed partition at the RTL freeze, 8,417 um2), with its 1.08 um
# margin ring
[[goal]]
figure = "die_area_um2"
max    = 16200
