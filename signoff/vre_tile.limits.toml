# vre_tile: one ray-casting tile, hardened and placed 3 x TILE_ROWS times

kind = "block"
kit = "asap7"
cells = 50000                      # twice the synthesized estimate of 25,000

[limits]
ir_drop_pct = 0.6                  # the tile's share of the 3% per-rail budget

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]
