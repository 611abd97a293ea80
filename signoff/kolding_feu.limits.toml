# ------------------------------------------------------------------------
# kolding_feu.limits.toml: top-level sign-off limits
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000

# Static drop: 2.0% here and 1.0% in each partition, 3% per rail in all
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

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

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

[[timing.port]]
name     = ["smp_*", "seed_*"]
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"

# The point-cloud processor gets the same 500 ps for its ready
[[timing.port]]
name     = ["pt_ready"]
modes    = ["func"]
input_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["pt_valid", "pt_data*"]
modes     = ["func"]
output_ns = [0.0, 0.5]
load_ff   = 10

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 10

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

# The strip on partitions at 54% utilization, with channels, central
# section and bands as at the RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 187500
