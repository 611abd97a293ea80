# ------------------------------------------------------------------------
# feu_channel.toml: channel partition sign-off configuration
# ------------------------------------------------------------------------

include  = "signoff/feu_channel.limits.toml"
design   = "designs/feu_channel.json"
patience = 4

[files]
synth = "build/feu_channel/synth/feu_channel.v"
odb   = "build/feu_channel/final/feu_channel.odb"
gds   = "build/feu_channel/final/feu_channel.gds"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/feu_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/feu_channel_shift.sdc"]

# ------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the four chains are stitched after placement"
