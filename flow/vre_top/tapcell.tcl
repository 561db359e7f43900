# -----------------------------------------------------------------------------
# tapcell.tcl  Rows, channel keep-outs and well taps of the top
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] geometry.tcl]

set block  [ord::get_db_block]
set layout [top_layout]

set tile_height [dict get $layout tile_height]
set tile_width  [dict get $layout tile_width]
set columns     [dict get $layout columns]
set rows        [dict get $layout rows]

# -----------------------------------------------------------------------------
# No rows beside the tiles
# -----------------------------------------------------------------------------

# Within a tile row the rows left between the tiles are 10 um long, too short
# for taps on both wells. They are removed, and the vertical channels carry
# wires only.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low  [ord::dbu_to_microns [$box yMin]]
  set row_high [ord::dbu_to_microns [$box yMax]]
  for {set r 0} {$r < $rows} {incr r} {
    lassign [tile_origin $layout 0 $r] x y
    if {$row_low >= $y - 1e-3 && $row_high <= $y + $tile_height + 1e-3} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}

# The placer keeps out of the same channels, so that no cell is drawn there
# and moved away later.
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
for {set r 0} {$r < $rows} {incr r} {
  lassign [tile_origin $layout 0 $r] x0 y
  set top [expr {$y + $tile_height}]
  create_blockage -region [list 0 $y $x0 $top]
  for {set c 1} {$c < $columns} {incr c} {
    set west_end [expr {[lindex [tile_origin $layout [expr {$c - 1}] $r] 0] + $tile_width}]
    create_blockage -region [list $west_end $y [lindex [tile_origin $layout $c $r] 0] $top]
  }
  set east_start [expr {[lindex [tile_origin $layout [expr {$columns - 1}] $r] 0] + $tile_width}]
  create_blockage -region [list $east_start $y $die_width $top]
}

# -----------------------------------------------------------------------------
# Channels above the strip
# -----------------------------------------------------------------------------

# The channels between tile rows hold only the clock buffers, and the north
# channel only the ties and the scan turn buffers of the last row, which are
# put there after global placement. The strip's logic stays in the strip.
# The blockages are soft because their rows carry taps.
for {set r 1} {$r < $rows} {incr r} {
  set below [expr {[lindex [tile_origin $layout 0 [expr {$r - 1}]] 1] + $tile_height}]
  create_blockage -region [list 0 $below $die_width [lindex [tile_origin $layout 0 $r] 1]] -soft
}
set last_top [expr {[lindex [tile_origin $layout 0 [expr {$rows - 1}]] 1] + $tile_height}]
create_blockage -region [list 0 $last_top $die_width $die_height] -soft

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Taps 25 um apart, offset by half in alternate rows, keep every cell within
# the kit's 30 um of a tap. Rows keep 2 um from every macro.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2

puts "Rows: $removed removed beside the tiles, keep-outs in [expr {$rows * ($columns + 1)}] vertical and [expr {$rows - 1}] horizontal channel stretches"
