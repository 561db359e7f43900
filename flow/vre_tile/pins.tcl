# -----------------------------------------------------------------------------
# pins.tcl  Pin plan of the tile edges
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# -----------------------------------------------------------------------------
# Port pairs
# -----------------------------------------------------------------------------

# Bits of one port in ascending order, found by query
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit_name [$bterm getName]
    if {$bit_name eq $name} {
      lappend bits [list 0 $bit_name]
    } elseif {[scan $bit_name "$name\[%d\]%s" index rest] == 1} {
      lappend bits [list $index $bit_name]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Each pair holds the south pin and the north pin at the same offset
set bus_fields {valid kind mask index tag data stop reset}
set ret_fields {req_valid req_brick req_row pix_valid pix_data pix_row}

set pairs {}
foreach field $bus_fields {
  foreach south [port_bits bus_in_$field] north [port_bits bus_out_$field] {
    lappend pairs [list $south $north]
  }
}
foreach field {en test} {
  lappend pairs [list scan_in_$field scan_out_$field]
}
foreach field $ret_fields {
  foreach south [port_bits ret_out_$field] north [port_bits ret_in_$field] {
    lappend pairs [list $south $north]
  }
}
set chain_pairs {}
foreach south [port_bits scan_in_data] north [port_bits scan_out_data] {
  lappend chain_pairs [list $south $north]
}

# -----------------------------------------------------------------------------
# Slots along the edge
# -----------------------------------------------------------------------------

# One slot for every pair, every chain and the clock. The clock takes the
# middle slot, and chain k sits at the middle of the k-th of eight stripes,
# where the stitching starts and ends that chain.
set edge_margin 2.0
set slots [expr {[llength $pairs] + [llength $chain_pairs] + 1}]
set track_pitch 0.048
set pitch [expr {floor(($die_width - 2 * $edge_margin) / $slots / $track_pitch) * $track_pitch}]
if {$pitch < 2 * $track_pitch} {
  error "pins.tcl: $slots pins need [expr {2 * $track_pitch * $slots + 2 * $edge_margin}] um of edge, the tile has $die_width"
}
set first [expr {($die_width - ($slots - 1) * $pitch) / 2}]

# Pins alternate between M3 and M5 where the pitch leaves no free track
# between two pins on one layer.
if {$pitch >= 3 * $track_pitch} {
  set layers {M5}
} else {
  set layers {M5 M3}
}

set clock_slot [expr {$slots / 2}]
set chain_slots {}
set chains [llength $chain_pairs]
for {set k 0} {$k < $chains} {incr k} {
  lappend chain_slots [expr {int(($k + 0.5) * $slots / $chains)}]
}

# -----------------------------------------------------------------------------
# Placement of the pins
# -----------------------------------------------------------------------------

proc track_x {layer x} {
  global track_cache
  if {![info exists track_cache($layer)]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_cache($layer) [lmap track [$grid getGridX] { ord::dbu_to_microns $track }]
  }
  set best ""
  foreach track $track_cache($layer) {
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list [track_x $layer $x] $y] -force_to_die_boundary
}

set next_pair 0
for {set slot 0} {$slot < $slots} {incr slot} {
  set x [expr {$first + $slot * $pitch}]
  set layer [lindex $layers [expr {$slot % [llength $layers]}]]
  if {$slot == $clock_slot} {
    pin_at clk $layer $x 0
    continue
  }
  set chain [lsearch -exact $chain_slots $slot]
  if {$chain >= 0} {
    set pair [lindex $chain_pairs $chain]
  } else {
    set pair [lindex $pairs $next_pair]
    incr next_pair
  }
  pin_at [lindex $pair 0] $layer $x 0
  pin_at [lindex $pair 1] $layer $x $die_height
}

puts [format "Tile pins: %d slots at %.3f um on %s, clk at x = %.3f um" \
  $slots $pitch [join $layers /] [expr {$first + $clock_slot * $pitch}]]
