# -----------------------------------------------------------------------------
# macros.tcl  SRAM row and tile grid placement
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] geometry.tcl]

set layout [top_layout]

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Tile grid
# -----------------------------------------------------------------------------

set placed_tiles 0
dict for {place inst} [tile_grid] {
  lassign [split $place ,] column row
  lassign [tile_origin $layout $column $row] x y
  place_macro $inst $x $y R0
  incr placed_tiles
}

# -----------------------------------------------------------------------------
# SRAM row
# -----------------------------------------------------------------------------

# SRAMs stand in pairs whose pin edges face a shared logic channel, the
# west one mirrored. Back edges abut, and the outer SRAMs stand flush with
# the core edges, so no row beside an SRAM is too short for a tap.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of fakeram_256x128]]
set count [llength $srams]
if {$count % 2} {
  error "macros.tcl: $count SRAMs do not form pairs"
}
set pairs [expr {$count / 2}]

set core [[ord::get_db_block] getCoreArea]
set core_x0    [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set sram_width [dict get $layout sram_width]
set sram_y     [dict get $layout sram_y]

set channel [snap_down [expr {($core_width - $count * $sram_width) / $pairs}] $::top_site]
set pair_pitch [expr {2 * $sram_width + $channel}]

for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$core_x0 + $pair * $pair_pitch}]
  place_macro [lindex $srams [expr {2 * $pair}]]     $x $sram_y MY
  place_macro [lindex $srams [expr {2 * $pair + 1}]] [expr {$x + $sram_width + $channel}] $sram_y R0
}

puts [format "Macros: %d tiles at a pitch of %.3f x %.3f um, %d SRAMs at y = %.3f um with %.3f um pin channels" \
  $placed_tiles [dict get $layout x_pitch] [dict get $layout y_pitch] $count $sram_y $channel]
