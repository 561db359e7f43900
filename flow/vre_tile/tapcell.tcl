# -----------------------------------------------------------------------------
# tapcell.tcl  Well taps and row ends of the tile
# -----------------------------------------------------------------------------

# Taps on a 25 um grid, alternate rows on alternate points, and one at each
# row end keep every cell within the kit's 30 um of a tap on both wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME)
