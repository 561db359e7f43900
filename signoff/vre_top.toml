# -----------------------------------------------------------------------------
# vre_top.toml  Sign-off of the top level
# -----------------------------------------------------------------------------

include = "signoff/vre_top.limits.toml"
design  = "designs/vre_top.json"

# lite_clk is gated from clk and rises on every second edge of it
related_clocks = [["clk", "lite_clk"]]

[vars]
tile_views = "build/vre_tile/results/asap7/vre_tile/base"

# The routed top after its ECO stage
[files]
synth = "build/vre_top/synth.v"
def   = "build/vre_top/eco.def"
gds   = "build/vre_top/results/asap7/vre_top/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "vre_tile"
lef  = "$tile_views/vre_tile.lef"
gds  = "$tile_views/6_final.gds"
lib  = { slow = "$tile_views/vre_tile_slow.lib", typical = "$tile_views/vre_tile_typical.lib", fast = "$tile_views/vre_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vre_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Budgets the limits leave open
# -----------------------------------------------------------------------------

[[timing.clock]]
name = "lite_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.port]]
name = "lite_clk_en"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0, 50]

# The chains carry no functional data and keep the tester's half period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# The tester drives and samples every port on clk in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# -----------------------------------------------------------------------------
# Scan and crossings
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_column[*].g_row[*].u_tile.scan_in_data"]
modes  = ["func"]
reason = "the column chains carry no data in func mode, where scan_en holds every scan mux in the tiles on its functional input"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted and released through two stages on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["lite_rst_n"]
modes  = ["func"]
reason = "AXI4-Lite reset, asserted and released through two stages on lite_clk"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]",
  "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]",
  "m_axi_arburst[1]",
]
reason = "every read burst is ARLEN 3, ARSIZE 5 (32 bytes) and INCR, so these bits are constant"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "AXI4-Lite accesses are whole 32-bit words, so address bits 1 and 0 are not decoded"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Bump sites 40 um apart on each rail, VSS offset by 25 um in x and 20 um
# in y from VDD. A bump feeds its M9 strap at three points along its 16 um
# pad. The list covers every site whose pad lies on the die, and is written
# from the floorplan by make bumps-top.
[power]
sources.VDD = [
  ["M9", 18.58, 14.0], ["M9", 18.58, 20.0], ["M9", 18.58, 26.0],
  ["M9", 18.58, 54.0], ["M9", 18.58, 60.0], ["M9", 18.58, 66.0],
  ["M9", 18.58, 94.0], ["M9", 18.58, 100.0], ["M9", 18.58, 106.0],
  ["M9", 18.58, 134.0], ["M9", 18.58, 140.0], ["M9", 18.58, 146.0],
  ["M9", 18.58, 174.0], ["M9", 18.58, 180.0], ["M9", 18.58, 186.0],
  ["M9", 18.58, 214.0], ["M9", 18.58, 220.0], ["M9", 18.58, 226.0],
  ["M9", 18.58, 254.0], ["M9", 18.58, 260.0], ["M9", 18.58, 266.0],
  ["M9", 18.58, 294.0], ["M9", 18.58, 300.0], ["M9", 18.58, 306.0],
  ["M9", 18.58, 334.0], ["M9", 18.58, 340.0], ["M9", 18.58, 346.0],
  ["M9", 18.58, 374.0], ["M9", 18.58, 380.0], ["M9", 18.58, 386.0],
  ["M9", 18.58, 414.0], ["M9", 18.58, 420.0], ["M9", 18.58, 426.0],
  ["M9", 18.58, 454.0], ["M9", 18.58, 460.0], ["M9", 18.58, 466.0],
  ["M9", 58.58, 14.0], ["M9", 58.58, 20.0], ["M9", 58.58, 26.0],
  ["M9", 58.58, 54.0], ["M9", 58.58, 60.0], ["M9", 58.58, 66.0],
  ["M9", 58.58, 94.0], ["M9", 58.58, 100.0], ["M9", 58.58, 106.0],
  ["M9", 58.58, 134.0], ["M9", 58.58, 140.0], ["M9", 58.58, 146.0],
  ["M9", 58.58, 174.0], ["M9", 58.58, 180.0], ["M9", 58.58, 186.0],
  ["M9", 58.58, 214.0], ["M9", 58.58, 220.0], ["M9", 58.58, 226.0],
  ["M9", 58.58, 254.0], ["M9", 58.58, 260.0], ["M9", 58.58, 266.0],
  ["M9", 58.58, 294.0], ["M9", 58.58, 300.0], ["M9", 58.58, 306.0],
  ["M9", 58.58, 334.0], ["M9", 58.58, 340.0], ["M9", 58.58, 346.0],
  ["M9", 58.58, 374.0], ["M9", 58.58, 380.0], ["M9", 58.58, 386.0],
  ["M9", 58.58, 414.0], ["M9", 58.58, 420.0], ["M9", 58.58, 426.0],
  ["M9", 58.58, 454.0], ["M9", 58.58, 460.0], ["M9", 58.58, 466.0],
  ["M9", 98.58, 14.0], ["M9", 98.58, 20.0], ["M9", 98.58, 26.0],
  ["M9", 98.58, 54.0], ["M9", 98.58, 60.0], ["M9", 98.58, 66.0],
  ["M9", 98.58, 94.0], ["M9", 98.58, 100.0], ["M9", 98.58, 106.0],
  ["M9", 98.58, 134.0], ["M9", 98.58, 140.0], ["M9", 98.58, 146.0],
  ["M9", 98.58, 174.0], ["M9", 98.58, 180.0], ["M9", 98.58, 186.0],
  ["M9", 98.58, 214.0], ["M9", 98.58, 220.0], ["M9", 98.58, 226.0],
  ["M9", 98.58, 254.0], ["M9", 98.58, 260.0], ["M9", 98.58, 266.0],
  ["M9", 98.58, 294.0], ["M9", 98.58, 300.0], ["M9", 98.58, 306.0],
  ["M9", 98.58, 334.0], ["M9", 98.58, 340.0], ["M9", 98.58, 346.0],
  ["M9", 98.58, 374.0], ["M9", 98.58, 380.0], ["M9", 98.58, 386.0],
  ["M9", 98.58, 414.0], ["M9", 98.58, 420.0], ["M9", 98.58, 426.0],
  ["M9", 98.58, 454.0], ["M9", 98.58, 460.0], ["M9", 98.58, 466.0],
  ["M9", 138.58, 14.0], ["M9", 138.58, 20.0], ["M9", 138.58, 26.0],
  ["M9", 138.58, 54.0], ["M9", 138.58, 60.0], ["M9", 138.58, 66.0],
  ["M9", 138.58, 94.0], ["M9", 138.58, 100.0], ["M9", 138.58, 106.0],
  ["M9", 138.58, 134.0], ["M9", 138.58, 140.0], ["M9", 138.58, 146.0],
  ["M9", 138.58, 174.0], ["M9", 138.58, 180.0], ["M9", 138.58, 186.0],
  ["M9", 138.58, 214.0], ["M9", 138.58, 220.0], ["M9", 138.58, 226.0],
  ["M9", 138.58, 254.0], ["M9", 138.58, 260.0], ["M9", 138.58, 266.0],
  ["M9", 138.58, 294.0], ["M9", 138.58, 300.0], ["M9", 138.58, 306.0],
  ["M9", 138.58, 334.0], ["M9", 138.58, 340.0], ["M9", 138.58, 346.0],
  ["M9", 138.58, 374.0], ["M9", 138.58, 380.0], ["M9", 138.58, 386.0],
  ["M9", 138.58, 414.0], ["M9", 138.58, 420.0], ["M9", 138.58, 426.0],
  ["M9", 138.58, 454.0], ["M9", 138.58, 460.0], ["M9", 138.58, 466.0],
  ["M9", 178.58, 14.0], ["M9", 178.58, 20.0], ["M9", 178.58, 26.0],
  ["M9", 178.58, 54.0], ["M9", 178.58, 60.0], ["M9", 178.58, 66.0],
  ["M9", 178.58, 94.0], ["M9", 178.58, 100.0], ["M9", 178.58, 106.0],
  ["M9", 178.58, 134.0], ["M9", 178.58, 140.0], ["M9", 178.58, 146.0],
  ["M9", 178.58, 174.0], ["M9", 178.58, 180.0], ["M9", 178.58, 186.0],
  ["M9", 178.58, 214.0], ["M9", 178.58, 220.0], ["M9", 178.58, 226.0],
  ["M9", 178.58, 254.0], ["M9", 178.58, 260.0], ["M9", 178.58, 266.0],
  ["M9", 178.58, 294.0], ["M9", 178.58, 300.0], ["M9", 178.58, 306.0],
  ["M9", 178.58, 334.0], ["M9", 178.58, 340.0], ["M9", 178.58, 346.0],
  ["M9", 178.58, 374.0], ["M9", 178.58, 380.0], ["M9", 178.58, 386.0],
  ["M9", 178.58, 414.0], ["M9", 178.58, 420.0], ["M9", 178.58, 426.0],
  ["M9", 178.58, 454.0], ["M9", 178.58, 460.0], ["M9", 178.58, 466.0],
  ["M9", 218.58, 14.0], ["M9", 218.58, 20.0], ["M9", 218.58, 26.0],
  ["M9", 218.58, 54.0], ["M9", 218.58, 60.0], ["M9", 218.58, 66.0],
  ["M9", 218.58, 94.0], ["M9", 218.58, 100.0], ["M9", 218.58, 106.0],
  ["M9", 218.58, 134.0], ["M9", 218.58, 140.0], ["M9", 218.58, 146.0],
  ["M9", 218.58, 174.0], ["M9", 218.58, 180.0], ["M9", 218.58, 186.0],
  ["M9", 218.58, 214.0], ["M9", 218.58, 220.0], ["M9", 218.58, 226.0],
  ["M9", 218.58, 254.0], ["M9", 218.58, 260.0], ["M9", 218.58, 266.0],
  ["M9", 218.58, 294.0], ["M9", 218.58, 300.0], ["M9", 218.58, 306.0],
  ["M9", 218.58, 334.0], ["M9", 218.58, 340.0], ["M9", 218.58, 346.0],
  ["M9", 218.58, 374.0], ["M9", 218.58, 380.0], ["M9", 218.58, 386.0],
  ["M9", 218.58, 414.0], ["M9", 218.58, 420.0], ["M9", 218.58, 426.0],
  ["M9", 218.58, 454.0], ["M9", 218.58, 460.0], ["M9", 218.58, 466.0],
  ["M9", 258.58, 14.0], ["M9", 258.58, 20.0], ["M9", 258.58, 26.0],
  ["M9", 258.58, 54.0], ["M9", 258.58, 60.0], ["M9", 258.58, 66.0],
  ["M9", 258.58, 94.0], ["M9", 258.58, 100.0], ["M9", 258.58, 106.0],
  ["M9", 258.58, 134.0], ["M9", 258.58, 140.0], ["M9", 258.58, 146.0],
  ["M9", 258.58, 174.0], ["M9", 258.58, 180.0], ["M9", 258.58, 186.0],
  ["M9", 258.58, 214.0], ["M9", 258.58, 220.0], ["M9", 258.58, 226.0],
  ["M9", 258.58, 254.0], ["M9", 258.58, 260.0], ["M9", 258.58, 266.0],
  ["M9", 258.58, 294.0], ["M9", 258.58, 300.0], ["M9", 258.58, 306.0],
  ["M9", 258.58, 334.0], ["M9", 258.58, 340.0], ["M9", 258.58, 346.0],
  ["M9", 258.58, 374.0], ["M9", 258.58, 380.0], ["M9", 258.58, 386.0],
  ["M9", 258.58, 414.0], ["M9", 258.58, 420.0], ["M9", 258.58, 426.0],
  ["M9", 258.58, 454.0], ["M9", 258.58, 460.0], ["M9", 258.58, 466.0],
  ["M9", 298.58, 14.0], ["M9", 298.58, 20.0], ["M9", 298.58, 26.0],
  ["M9", 298.58, 54.0], ["M9", 298.58, 60.0], ["M9", 298.58, 66.0],
  ["M9", 298.58, 94.0], ["M9", 298.58, 100.0], ["M9", 298.58, 106.0],
  ["M9", 298.58, 134.0], ["M9", 298.58, 140.0], ["M9", 298.58, 146.0],
  ["M9", 298.58, 174.0], ["M9", 298.58, 180.0], ["M9", 298.58, 186.0],
  ["M9", 298.58, 214.0], ["M9", 298.58, 220.0], ["M9", 298.58, 226.0],
  ["M9", 298.58, 254.0], ["M9", 298.58, 260.0], ["M9", 298.58, 266.0],
  ["M9", 298.58, 294.0], ["M9", 298.58, 300.0], ["M9", 298.58, 306.0],
  ["M9", 298.58, 334.0], ["M9", 298.58, 340.0], ["M9", 298.58, 346.0],
  ["M9", 298.58, 374.0], ["M9", 298.58, 380.0], ["M9", 298.58, 386.0],
  ["M9", 298.58, 414.0], ["M9", 298.58, 420.0], ["M9", 298.58, 426.0],
  ["M9", 298.58, 454.0], ["M9", 298.58, 460.0], ["M9", 298.58, 466.0],
]
sources.VSS = [
  ["M9", 43.58, 34.0], ["M9", 43.58, 40.0], ["M9", 43.58, 46.0],
  ["M9", 43.58, 74.0], ["M9", 43.58, 80.0], ["M9", 43.58, 86.0],
  ["M9", 43.58, 114.0], ["M9", 43.58, 120.0], ["M9", 43.58, 126.0],
  ["M9", 43.58, 154.0], ["M9", 43.58, 160.0], ["M9", 43.58, 166.0],
  ["M9", 43.58, 194.0], ["M9", 43.58, 200.0], ["M9", 43.58, 206.0],
  ["M9", 43.58, 234.0], ["M9", 43.58, 240.0], ["M9", 43.58, 246.0],
  ["M9", 43.58, 274.0], ["M9", 43.58, 280.0], ["M9", 43.58, 286.0],
  ["M9", 43.58, 314.0], ["M9", 43.58, 320.0], ["M9", 43.58, 326.0],
  ["M9", 43.58, 354.0], ["M9", 43.58, 360.0], ["M9", 43.58, 366.0],
  ["M9", 43.58, 394.0], ["M9", 43.58, 400.0], ["M9", 43.58, 406.0],
  ["M9", 43.58, 434.0], ["M9", 43.58, 440.0], ["M9", 43.58, 446.0],
  ["M9", 83.58, 34.0], ["M9", 83.58, 40.0], ["M9", 83.58, 46.0],
  ["M9", 83.58, 74.0], ["M9", 83.58, 80.0], ["M9", 83.58, 86.0],
  ["M9", 83.58, 114.0], ["M9", 83.58, 120.0], ["M9", 83.58, 126.0],
  ["M9", 83.58, 154.0], ["M9", 83.58, 160.0], ["M9", 83.58, 166.0],
  ["M9", 83.58, 194.0], ["M9", 83.58, 200.0], ["M9", 83.58, 206.0],
  ["M9", 83.58, 234.0], ["M9", 83.58, 240.0], ["M9", 83.58, 246.0],
  ["M9", 83.58, 274.0], ["M9", 83.58, 280.0], ["M9", 83.58, 286.0],
  ["M9", 83.58, 314.0], ["M9", 83.58, 320.0], ["M9", 83.58, 326.0],
  ["M9", 83.58, 354.0], ["M9", 83.58, 360.0], ["M9", 83.58, 366.0],
  ["M9", 83.58, 394.0], ["M9", 83.58, 400.0], ["M9", 83.58, 406.0],
  ["M9", 83.58, 434.0], ["M9", 83.58, 440.0], ["M9", 83.58, 446.0],
  ["M9", 123.58, 34.0], ["M9", 123.58, 40.0], ["M9", 123.58, 46.0],
  ["M9", 123.58, 74.0], ["M9", 123.58, 80.0], ["M9", 123.58, 86.0],
  ["M9", 123.58, 114.0], ["M9", 123.58, 120.0], ["M9", 123.58, 126.0],
  ["M9", 123.58, 154.0], ["M9", 123.58, 160.0], ["M9", 123.58, 166.0],
  ["M9", 123.58, 194.0], ["M9", 123.58, 200.0], ["M9", 123.58, 206.0],
  ["M9", 123.58, 234.0], ["M9", 123.58, 240.0], ["M9", 123.58, 246.0],
  ["M9", 123.58, 274.0], ["M9", 123.58, 280.0], ["M9", 123.58, 286.0],
  ["M9", 123.58, 314.0], ["M9", 123.58, 320.0], ["M9", 123.58, 326.0],
  ["M9", 123.58, 354.0], ["M9", 123.58, 360.0], ["M9", 123.58, 366.0],
  ["M9", 123.58, 394.0], ["M9", 123.58, 400.0], ["M9", 123.58, 406.0],
  ["M9", 123.58, 434.0], ["M9", 123.58, 440.0], ["M9", 123.58, 446.0],
  ["M9", 163.58, 34.0], ["M9", 163.58, 40.0], ["M9", 163.58, 46.0],
  ["M9", 163.58, 74.0], ["M9", 163.58, 80.0], ["M9", 163.58, 86.0],
  ["M9", 163.58, 114.0], ["M9", 163.58, 120.0], ["M9", 163.58, 126.0],
  ["M9", 163.58, 154.0], ["M9", 163.58, 160.0], ["M9", 163.58, 166.0],
  ["M9", 163.58, 194.0], ["M9", 163.58, 200.0], ["M9", 163.58, 206.0],
  ["M9", 163.58, 234.0], ["M9", 163.58, 240.0], ["M9", 163.58, 246.0],
  ["M9", 163.58, 274.0], ["M9", 163.58, 280.0], ["M9", 163.58, 286.0],
  ["M9", 163.58, 314.0], ["M9", 163.58, 320.0], ["M9", 163.58, 326.0],
  ["M9", 163.58, 354.0], ["M9", 163.58, 360.0], ["M9", 163.58, 366.0],
  ["M9", 163.58, 394.0], ["M9", 163.58, 400.0], ["M9", 163.58, 406.0],
  ["M9", 163.58, 434.0], ["M9", 163.58, 440.0], ["M9", 163.58, 446.0],
  ["M9", 203.58, 34.0], ["M9", 203.58, 40.0], ["M9", 203.58, 46.0],
  ["M9", 203.58, 74.0], ["M9", 203.58, 80.0], ["M9", 203.58, 86.0],
  ["M9", 203.58, 114.0], ["M9", 203.58, 120.0], ["M9", 203.58, 126.0],
  ["M9", 203.58, 154.0], ["M9", 203.58, 160.0], ["M9", 203.58, 166.0],
  ["M9", 203.58, 194.0], ["M9", 203.58, 200.0], ["M9", 203.58, 206.0],
  ["M9", 203.58, 234.0], ["M9", 203.58, 240.0], ["M9", 203.58, 246.0],
  ["M9", 203.58, 274.0], ["M9", 203.58, 280.0], ["M9", 203.58, 286.0],
  ["M9", 203.58, 314.0], ["M9", 203.58, 320.0], ["M9", 203.58, 326.0],
  ["M9", 203.58, 354.0], ["M9", 203.58, 360.0], ["M9", 203.58, 366.0],
  ["M9", 203.58, 394.0], ["M9", 203.58, 400.0], ["M9", 203.58, 406.0],
  ["M9", 203.58, 434.0], ["M9", 203.58, 440.0], ["M9", 203.58, 446.0],
  ["M9", 243.58, 34.0], ["M9", 243.58, 40.0], ["M9", 243.58, 46.0],
  ["M9", 243.58, 74.0], ["M9", 243.58, 80.0], ["M9", 243.58, 86.0],
  ["M9", 243.58, 114.0], ["M9", 243.58, 120.0], ["M9", 243.58, 126.0],
  ["M9", 243.58, 154.0], ["M9", 243.58, 160.0], ["M9", 243.58, 166.0],
  ["M9", 243.58, 194.0], ["M9", 243.58, 200.0], ["M9", 243.58, 206.0],
  ["M9", 243.58, 234.0], ["M9", 243.58, 240.0], ["M9", 243.58, 246.0],
  ["M9", 243.58, 274.0], ["M9", 243.58, 280.0], ["M9", 243.58, 286.0],
  ["M9", 243.58, 314.0], ["M9", 243.58, 320.0], ["M9", 243.58, 326.0],
  ["M9", 243.58, 354.0], ["M9", 243.58, 360.0], ["M9", 243.58, 366.0],
  ["M9", 243.58, 394.0], ["M9", 243.58, 400.0], ["M9", 243.58, 406.0],
  ["M9", 243.58, 434.0], ["M9", 243.58, 440.0], ["M9", 243.58, 446.0],
  ["M9", 283.58, 34.0], ["M9", 283.58, 40.0], ["M9", 283.58, 46.0],
  ["M9", 283.58, 74.0], ["M9", 283.58, 80.0], ["M9", 283.58, 86.0],
  ["M9", 283.58, 114.0], ["M9", 283.58, 120.0], ["M9", 283.58, 126.0],
  ["M9", 283.58, 154.0], ["M9", 283.58, 160.0], ["M9", 283.58, 166.0],
  ["M9", 283.58, 194.0], ["M9", 283.58, 200.0], ["M9", 283.58, 206.0],
  ["M9", 283.58, 234.0], ["M9", 283.58, 240.0], ["M9", 283.58, 246.0],
  ["M9", 283.58, 274.0], ["M9", 283.58, 280.0], ["M9", 283.58, 286.0],
  ["M9", 283.58, 314.0], ["M9", 283.58, 320.0], ["M9", 283.58, 326.0],
  ["M9", 283.58, 354.0], ["M9", 283.58, 360.0], ["M9", 283.58, 366.0],
  ["M9", 283.58, 394.0], ["M9", 283.58, 400.0], ["M9", 283.58, 406.0],
  ["M9", 283.58, 434.0], ["M9", 283.58, 440.0], ["M9", 283.58, 446.0],
]

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------

# STATUS.busy stays 1 until the lite side acknowledges done, so no start can
# be written before that. A frame then lasts hundreds of cycles, while the
# rest of the handshake ends within two lite_clk cycles.
[[coverage.exclude]]
module = "vre_frame_control"
text   = ["if (!done_req && !done_ack) begin"]
reason = "a frame cannot finish while the done handshake of the previous one is still open"
