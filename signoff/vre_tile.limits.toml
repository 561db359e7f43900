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

# Outline at RTL freeze: the core sized at 68% starting utilization,
# 92.448 x 92.340 um with its pin margin
[[goal]]
figure = "die_area_um2"
max = 8540
