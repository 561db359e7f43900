# -----------------------------------------------------------------------------
# floorplan.tcl  Top outline from the tile grid and the strip area
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir geometry.tcl]
source [file join $flow_dir .. common scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Standard-cell area after scan insertion
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# -----------------------------------------------------------------------------
# Width from the tile columns
# -----------------------------------------------------------------------------

lassign [array_size] columns rows
lassign [master_size vre_tile] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [tile_pitch] x_pitch y_pitch
lassign [edge_channels] west east north

set margin  $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set srams   [llength [instances_of fakeram_256x128]]

set die_width  [expr {$west + ($columns - 1) * $x_pitch + $tile_width + $east}]
set core_width [expr {$die_width - 2 * $margin}]

# -----------------------------------------------------------------------------
# Height from the strip area
# -----------------------------------------------------------------------------

# The strip holds the top's cells at the target utilization beside the SRAM
# row, and at least a band of 8 um above and below the row.
set logic_area [expr {$cell_area / ($::env(TOP_UTILIZATION) / 100.0)}]
set sram_area  [expr {$srams * $sram_width * $sram_height}]
set strip_height [expr {max(($logic_area + $sram_area) / $core_width, $sram_height + 16.0)}]

set tile_y0    [snap_up [expr {$margin + $strip_height + $channel}] $::top_row]
set die_height [expr {$tile_y0 + ($rows - 1) * $y_pitch + $tile_height + $north}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Top cell area %.1f um2 with scan cells, strip %.2f um high, %d x %d tiles of %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {$tile_y0 - $channel}] $columns $rows $tile_width $tile_height $die_width $die_height]
