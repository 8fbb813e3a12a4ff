# ----------------------------------------------------------------------------
# rast_tile.toml : sign-off configuration of the tile partition
# ----------------------------------------------------------------------------
include = "signoff/rast_tile.limits.toml"
design  = "designs/rast_tile.json"
patience = 4

[files]
synth = "build/rast_tile/1_synth.v"
odb   = "build/rast_tile/6_final.odb"
gds   = "build/rast_tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rast_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_tile.shift.sdc"]

# Tile port budgets, derived in constraints/rast_tile.func.sdc
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Tile bench on the tile's own ports, with broadcasts that setup never sends
[[extra_bench]]
top       = "rast_tile_tb"
files     = ["tb/rast_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+config=0 +tile=0 +seed=1",
  "+config=0 +tile=3 +seed=4",
  "+config=0 +tile=5 +seed=6",
  "+config=1 +tile=2 +seed=11",
  "+config=1 +tile=4 +seed=13",
  "+config=1 +tile=5 +seed=14",
  "+config=1 +tile=7 +seed=16",
  "+config=2 +tile=3 +seed=20",
  "+config=2 +tile=4 +seed=21",
]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
