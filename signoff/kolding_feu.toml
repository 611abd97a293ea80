# ------------------------------------------------------------------------
# kolding_feu.toml: top-level sign-off configuration
# ------------------------------------------------------------------------

include  = "signoff/kolding_feu.limits.toml"
design   = "design.json"
patience = 8

[files]
synth = "build/kolding_feu/synth/kolding_feu.v"
odb   = "build/kolding_feu/final/kolding_feu.odb"
gds   = "build/kolding_feu/final/kolding_feu.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "feu_channel"
lef  = "build/feu_channel/views/feu_channel.lef"
gds  = "build/feu_channel/final/feu_channel.gds"
lib  = { slow = "build/feu_channel/views/feu_channel_ss.lib", fast = "build/feu_channel/views/feu_channel_ff.lib", typical = "build/feu_channel/views/feu_channel_tt.lib" }

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kolding_feu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kolding_feu_shift.sdc"]

# ------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's three chains are stitched after placement"

# ------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw resets enter asynchronously and reach only the reset synchronizers"

# ------------------------------------------------------------------------
# Port budgets that the locked limits leave out
# ------------------------------------------------------------------------

# Clocks, resets, scan, and every port in shift mode
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]
load_ff   = 10

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 10

[[timing.port]]
name     = ["smp_*", "seed_*"]
modes    = ["shift"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["pt_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["pt_valid", "pt_data*"]
modes     = ["shift"]
output_ns = [0.0, 0.5]
load_ff   = 10

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 10
