# ----------------------------------------------------------------------------
# rast_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include  = ["signoff/rast_top.limits.toml", "flow/top/power_sources.toml"]
design   = "designs/rast_top.json"
patience = 6

[files]
synth = "build/rast_top/1_synth.v"
odb   = "build/rast_top/6_final.odb"
gds   = "build/rast_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top.shift.sdc"]

# Macros
[[macro]]
name  = "rast_tile"
lef   = "build/rast_tile/views/rast_tile.lef"
gds   = "build/rast_tile/6_final.gds"
lib   = { slow = "build/rast_tile/views/rast_tile.ss.lib", typical = "build/rast_tile/views/rast_tile.tt.lib", fast = "build/rast_tile/views/rast_tile.ff.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
