# -----------------------------------------------------------------------------
# geometry.tcl  Tile grid and SRAM row from the die outline
# -----------------------------------------------------------------------------

# Tile origins sit on a 0.432 um grid, so the tile's M3 and M5 pin tracks
# line up with the top's and every row stays whole in sites. SRAM origins
# sit on 2.16 um in y, where the M4 pin tracks meet the 0.27 um rows.
set ::top_x_grid    0.432
set ::top_row       0.270
set ::top_site      0.054
set ::top_sram_grid 2.160

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "geometry.tcl: no master $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Instances of one master, found by its name
proc instances_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Tiles by column and row, taken from the instance names. Column 0 is at the
# west edge and row 0 next to the strip. The database keeps the brackets
# escaped.
proc tile_grid {} {
  set grid {}
  foreach inst [instances_of vre_tile] {
    if {![regexp {g_column\\?\[(\d+)\\?\]\.g_row\\?\[(\d+)\\?\]} [$inst getName] -> column row]} {
      error "geometry.tcl: [$inst getName] names no column and row"
    }
    dict set grid $column,$row $inst
  }
  return $grid
}

# -----------------------------------------------------------------------------
# Array sizes
# -----------------------------------------------------------------------------

proc array_size {} {
  set columns $::env(TOP_COLUMNS)
  set tiles [llength [instances_of vre_tile]]
  if {$tiles == 0 || $tiles % $columns} {
    error "geometry.tcl: $tiles tiles do not fill $columns columns"
  }
  list $columns [expr {$tiles / $columns}]
}

proc tile_pitch {} {
  lassign [master_size vre_tile] tile_width tile_height
  set channel $::env(TOP_CHANNEL)
  list [snap_down [expr {$tile_width + $channel}] $::top_x_grid] \
       [snap_down [expr {$tile_height + $channel}] $::top_row]
}

# Channels at the die edges, never wider than the channels between tiles
proc edge_channels {} {
  set channel $::env(TOP_CHANNEL)
  list [snap_down $channel $::top_x_grid] [snap_down $channel $::top_site] [snap_down $channel $::top_row]
}

# -----------------------------------------------------------------------------
# Layout of the current die
# -----------------------------------------------------------------------------

# Tiles stack down from the north channel, so that every stage finds the
# same grid from the die alone.
proc top_layout {} {
  lassign [array_size] columns rows
  lassign [master_size vre_tile] tile_width tile_height
  lassign [master_size fakeram_256x128] sram_width sram_height
  lassign [tile_pitch] x_pitch y_pitch
  lassign [edge_channels] west east north

  set die [[ord::get_db_block] getDieArea]
  set die_height [ord::dbu_to_microns [$die dy]]
  set margin $::env(TOP_MARGIN)

  set tile_y0 [expr {$die_height - $north - $tile_height - ($rows - 1) * $y_pitch}]
  set strip_top [expr {$tile_y0 - $::env(TOP_CHANNEL)}]

  # SRAM row between the south band (AXI4 ports) and the north band
  set free [expr {$strip_top - $margin - $sram_height}]
  set sram_y [snap_down [expr {$margin + $::env(TOP_SOUTH_SHARE) * $free}] $::top_sram_grid]

  dict create columns $columns rows $rows \
    tile_width $tile_width tile_height $tile_height x_pitch $x_pitch y_pitch $y_pitch \
    tile_x0 $west tile_y0 $tile_y0 strip_top $strip_top \
    sram_width $sram_width sram_height $sram_height sram_y $sram_y
}

proc tile_origin {layout column row} {
  list [expr {[dict get $layout tile_x0] + $column * [dict get $layout x_pitch]}] \
       [expr {[dict get $layout tile_y0] + $row * [dict get $layout y_pitch]}]
}
