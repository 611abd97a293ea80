# ------------------------------------------------------------------------
# kolding_feu.toml: top-level sign-off configuration
# ------------------------------------------------------------------------

include  = "signoff/kolding_feu.limits.toml"
design   = "design.json"
patience = 8

# Build folders of the top and of the partition whose views it was built
# on, and the partition's own sign-off report; another run of either is
# judged with -D build=... -D channel=... -D channel_report=...
[vars]
build          = "build/kolding_feu"
channel        = "build/feu_channel"
channel_report = "build/signoff/feu_channel/report.json"

[files]
synth = "$build/synth/kolding_feu.v"
odb   = "$build/final/kolding_feu.odb"
gds   = "$build/final/kolding_feu.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "feu_channel"
lef    = "$channel/views/feu_channel.lef"
gds    = "$channel/final/feu_channel.gds"
lib    = { slow = "$channel/views/feu_channel_ss.lib", fast = "$channel/views/feu_channel_ff.lib", typical = "$channel/views/feu_channel_tt.lib" }
report = "$channel_report"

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

# Shift mode holds no case analysis on the resets, so the same two raw
# resets get an entry of their own there
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "raw resets enter asynchronously and reach only the reset synchronizers, in shift mode too"

# The ring node's two four-phase handshakes (Kolding-FEU interface,
# sections 8 and 9) and the core reset flag (Kolding-FEU specification,
# section 2.6) cross between clk and ring_clk through feu_sync
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_request", "u_ring_node.config_ack", "u_ring_node.snapshot_busy", "u_ring_node.snapshot_ack", "core_reset"]
reason = "request and acknowledge of the configuration and snapshot handshakes, and the core reset flag that the ring side reads, each through a two-flop feu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.config_hold"]
to     = ["u_ring_node.cfg_threshold", "u_ring_node.cfg_max_passes", "u_ring_node.cfg_doppler_limit", "u_ring_node.cfg_range_scale", "u_ring_node.cfg_velocity_scale"]
reason = "configuration words held in ring_clk from the request until the acknowledge, loaded in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.capture"]
to     = ["u_ring_node.shadow"]
reason = "status captured in clk and held from the acknowledge until the request falls, loaded in ring_clk through a clock gate enabled by the synchronized acknowledge"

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
input_ns = [0.0, 0.1]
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
