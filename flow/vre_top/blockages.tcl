# -----------------------------------------------------------------------------
# blockages.tcl  No top signal wire over a tile
# -----------------------------------------------------------------------------

# Tiles route on M1 to M6 themselves, and the top's M7 must not pass over
# them either. The blockages are made after the grid, whose M7 straps join
# the tiles' supply pins.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vre_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr tiles
}

puts "Routing blockages on M1 to M7 over $tiles tiles"
