# -----------------------------------------------------------------------------
# floorplan.tcl  Tile outline from the synthesized area
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Cell area after scan insertion
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_area  [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0)}]

# As near square as whole rows and sites allow, never below the target area
set rows  [expr {int(round(sqrt($core_area) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin [expr {$::env(TILE_MARGIN)}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Tile cell area %.1f um2 with scan cells, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $die_width $die_height]
