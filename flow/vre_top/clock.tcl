# -----------------------------------------------------------------------------
# clock.tcl  Tile clock trunks and SRAM clocks before the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] geometry.tcl]

set block  [ord::get_db_block]
set layout [top_layout]

set clock_net [[$block findBTerm clk] getNet]
set channel   $::env(TOP_CHANNEL)

proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. Their
# clock pins wait unconnected and join the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [instances_of fakeram_256x128] {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "clock.tcl: [$inst getName] is not clocked by clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins [$inst getName]
}

# -----------------------------------------------------------------------------
# Tile trunks
# -----------------------------------------------------------------------------

# Every tile gets a trunk of its own. A BUFx12f in the horizontal channel
# under the tile drives the tile's clock pin at the middle of its south
# edge. For a tile in row r the trunk starts in the channel under row 0 and
# climbs the vertical channel west of its column, with a repeater at each
# crossing with a horizontal channel below the tile. The vertical channels
# have no rows, so repeaters stand only at crossings.
#
# Each trunk input is a sink of the tree builder, which balances it with the
# delay behind it: the repeaters, the tile buffer and the tile's own tree
# from its timing view. The trunks never share a cell, so that each tile row
# can be balanced on its own.
set buffer_master BUFx12f_ASAP7_75t_L
set ::tile_clock_cells {}
set ::tile_clock_nets  {}
set half_channel [expr {$channel / 2.0}]

# Cells stand with their origin at the channel's middle row
proc channel_y {layout row} {
  lassign [tile_origin $layout 0 $row] x y
  snap_down [expr {$y - $::env(TOP_CHANNEL) / 2.0}] $::top_row
}

set repeaters 0
dict for {place tile} [tile_grid] {
  lassign [split $place ,] column row
  lassign [tile_origin $layout $column $row] tile_x tile_y
  set crossing_x [snap_down [expr {$tile_x - $half_channel}] $::top_site]

  set clock_pin [$tile findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x
  $clock_pin disconnect
  set leaf [odb::dbNet_create $block "tile_clock_${column}_${row}"]
  $clock_pin connect $leaf
  lappend ::tile_clock_nets [$leaf getName]

  # The trunk is built from the tile downwards, each stage feeding the one
  # above it, and its lowest input is left on clk.
  set stage [odb::dbNet_create $block "tile_trunk_${column}_${row}_${row}"]
  set buffer [clock_buffer "tile_clock_buf_${column}_${row}" $buffer_master $stage \
    [snap_down [ord::dbu_to_microns $pin_x] $::top_site] [channel_y $layout $row]]
  [$buffer findITerm Y] connect $leaf
  lappend ::tile_clock_cells $buffer

  for {set level [expr {$row - 1}]} {$level >= 0} {incr level -1} {
    set below [odb::dbNet_create $block "tile_trunk_${column}_${row}_${level}"]
    set repeater [clock_buffer "tile_trunk_buf_${column}_${row}_${level}" $buffer_master $below \
      $crossing_x [channel_y $layout $level]]
    [$repeater findITerm Y] connect $stage
    lappend ::tile_clock_cells $repeater
    lappend ::tile_clock_nets [$stage getName]
    set stage $below
    incr repeaters
  }

  # The lowest stage net is merged into clk
  foreach iterm [$stage getITerms] {
    $iterm disconnect
    $iterm connect $clock_net
  }
  odb::dbNet_destroy $stage
}

# The tree builder and the repairs keep these cells and nets as placed here
foreach inst $::tile_clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach name $::tile_clock_nets {
  set_dont_touch [get_nets $name]
}

puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held back,\
  [llength [instances_of vre_tile]] tile trunks with $repeaters repeaters"
