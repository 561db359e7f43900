# -----------------------------------------------------------------------------
# blockages.tcl  No top signal wire over a tile
# -----------------------------------------------------------------------------

# Tiles route on M1 to M6 themselves, and the top's M7 must not pass over
# them either. The blockages are made after the grid, whose M7 straps join
# the tiles' supply pins. On M1 to M6 they stop 0.5 um inside the tile's
# edge, where its abstract already blocks those layers, so that the router
# still reaches the pins on the edge.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set inset [ord::microns_to_dbu 0.5]

set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vre_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
  odb::dbObstruction_create $block [$tech findLayer M7] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr tiles
}

puts "Routing blockages on M1 to M7 over $tiles tiles"
