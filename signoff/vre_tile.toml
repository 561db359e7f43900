# -----------------------------------------------------------------------------
# vre_tile.toml  Sign-off configuration of the tile
# -----------------------------------------------------------------------------

include = "signoff/vre_tile.limits.toml"
design  = "designs/vre_tile.json"

[files]
synth = "build/vre_tile/synth.v"
def   = "build/vre_tile/final.def"
gds   = "build/vre_tile/results/asap7/vre_tile/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vre_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vre_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the hop between neighbouring tiles
# -----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name     = "bus_in_*"
input_ns = [0.0, 0.3808]

[[timing.port]]
name     = "ret_in_*"
input_ns = [0.0, 0.3808]

[[timing.port]]
name     = "scan_in_data*"
input_ns = [0.0, 0.3808]

[[timing.port]]
name      = "bus_out_*"
output_ns = [-0.030, 0.3808]

[[timing.port]]
name      = "ret_out_*"
output_ns = [-0.030, 0.3808]

[[timing.port]]
name      = "scan_out_data*"
output_ns = [-0.030, 0.3808]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_in_en = 0, scan_in_test = 0 }
ports  = ["scan_in_data*", "scan_out_data*"]
stage  = "layout"
reason = "flops take their scan twins after the floorplan, and the chains are stitched by location after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# Every hop shifts the destination mask down by one, so the top bit leaves
# a tile as 0 and only the tile above it reads the mask.
[[allow]]
what   = "constant_output"
names  = ["bus_out_mask[3]"]
reason = "the destination mask shifts down by one at each hop, so its top bit always leaves as 0"
