# -----------------------------------------------------------------------------
# clock.tcl  Tile clock buffers and SRAM clocks before the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] geometry.tcl]

set block  [ord::get_db_block]
set layout [top_layout]

set clock_net [[$block findBTerm clk] getNet]
set channel   $::env(TOP_CHANNEL)

proc clock_buffer {name master net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. Their
# clock pins wait unconnected and join the register tree afterwards, one
# level above its leaves.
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
# Tile buffers
# -----------------------------------------------------------------------------

# Under every tile a buffer in the horizontal channel drives the tile's
# clock pin at the middle of its south edge. The tree builder brings clk to
# these buffers like to any other sink, and counts the buffer and the tile's
# own tree, from its timing view, when it balances. No top wire may cross a
# tile, so the branches to the buffers rise in the vertical channels.
set buffer_master BUFx12f_ASAP7_75t_L
set ::tile_clock_cells {}

dict for {place tile} [tile_grid] {
  lassign [split $place ,] column row
  lassign [tile_origin $layout $column $row] x y
  set clock_pin [$tile findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x

  $clock_pin disconnect
  set leaf [odb::dbNet_create $block "tile_clock_${column}_${row}"]
  $clock_pin connect $leaf
  set buffer [clock_buffer "tile_clock_buf_${column}_${row}" $buffer_master $clock_net \
    [ord::dbu_to_microns $pin_x] [expr {$y - $channel / 2.0}]]
  [$buffer findITerm Y] connect $leaf
  lappend ::tile_clock_cells $buffer
}

# The tree builder and the repairs keep these cells as placed here
foreach inst $::tile_clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match tile_clock_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held back, [llength $::tile_clock_cells] tile clock buffers"
