# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid, M8 and M9 mesh over all
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# -----------------------------------------------------------------------------
# Rails and straps
# -----------------------------------------------------------------------------

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  4.320 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  4.320 -offset 0.540
add_pdn_stripe -grid top -layer M7 -width 0.544              -pitch  8.640 -offset 1.080
add_pdn_stripe -grid top -layer M8 -width 1.600              -pitch 10.000 -offset 2.500
add_pdn_stripe -grid top -layer M9 -width 1.600              -pitch 10.000 -offset 2.500

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default cut arrays break the kit's spacing between V6 cuts and between
# V8 cuts, so both connects get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The SRAM supply pins are M4 straps across the macro. The core M5 straps
# cross them, and the halo keeps the grid off the pin edge.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# A tile's supply pins are its M6 straps, joined by the M7 straps above it.
# The halo keeps the strip's M5 and M6 straps 1 um from every tile edge,
# where they broke end-of-line spacing to the wires leaving the tile pins.
define_pdn_grid -name tile -macro -cells vre_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.080
