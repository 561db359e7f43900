# vre_top: strip logic, ten SRAMs and the tile array

kind = "block"
kit = "asap7"
cells = 110000                     # twice the top's own synthesized estimate of 55,000

[limits]
ir_drop_pct = 2.4                  # the top's share of the 3% per-rail budget

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0     # brick-cache figure, also taken for the two region SRAMs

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

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.010, 0.022]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_tile_cycle"
min = 0.5

# Outline at RTL freeze: three columns of three tiles at 68%, 10 um channels
# and the south strip, about 317.2 x 485.9 um
[[goal]]
figure = "die_area_um2"
max = 155000
