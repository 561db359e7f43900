# -----------------------------------------------------------------------------
# tile_clock_balance.tcl  Tile clock pins brought to one arrival after
# global routing
# -----------------------------------------------------------------------------

# The tree builder balances the tile trunks by placement estimates, which
# price the long trunks up the vertical channels higher than their routes
# turn out. On the routed top of run 12, the tiles of rows 1 and 2 were
# clocked 20 to 30 ps before those of row 0. With the global routes in
# hand, each tile whose clock pin arrives early gets buffer stages in front
# of the pin, so that the tiles of a column, which pass the bus from one to
# the next, are clocked alike, and the array's earliest registers move
# towards the rest. Timing is repaired again afterwards.

source [file join [file dirname [file normalize [info script]]] geometry.tcl]

set ::balance_master  BUFx12f_ASAP7_75t_L
set ::balance_least   [expr {$::env(TOP_TILE_CLOCK_LEAST)}]
set ::balance_rounds  3

proc tile_pin_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "tile_clock_balance.tcl: no arrival at the clock pin of [$inst getName]"
  }
  return $arrival
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tile_clock_balance.tcl: net [$net getName] has no driver"
}

# One buffer stage between the tile's clock pin and the net that drives it,
# placed beside that net's driver for the legalizer to settle
proc add_stage {inst index} {
  set block [ord::get_db_block]
  set pin   [$inst findITerm clk]
  set net   [$pin getNet]
  set driver [[net_driver $net] getInst]
  regexp {g_column\\?\[(\d+)\\?\]\.g_row\\?\[(\d+)\\?\]} [$inst getName] -> column row

  set name  "tile_clock_delay_${column}_${row}_${index}"
  set stage [odb::dbNet_create $block "${name}_net"]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_master] $name]
  set touched [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $stage
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $stage
  $net setDoNotTouch $touched
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set tiles [instances_of vre_tile]
set stages {}
set target -1e9
foreach inst $tiles {
  set target [expr {max($target, [tile_pin_arrival $inst])}]
}

for {set round 1} {$round <= $::balance_rounds} {incr round} {
  set added {}
  global_route -start_incremental
  foreach inst $tiles {
    set arrival [tile_pin_arrival $inst]
    set deficit [expr {$target - $arrival}]
    puts [format "Tile clock: round %d, %s at %.1f ps, %.1f ps before the latest tile" \
      $round [$inst getName] $arrival $deficit]
    if {$deficit > $::balance_least} {
      set count [expr {[dict exists $stages [$inst getName]] ? [dict get $stages [$inst getName]] : 0}]
      lappend added [add_stage $inst $count]
      dict set stages [$inst getName] [expr {$count + 1}]
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {[llength $added] == 0} {
    break
  }
  foreach cell $added {
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
  }
}

set total 0
dict for {name count} $stages {
  incr total $count
}
puts "Tile clock: $total buffer stages added, latest tile pin at [format %.1f $target] ps"

# The tiles' registers now take their clock later, so timing is repaired on
# the global routes again, as the stage did before this hook.
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_metrics 5 "global route after tile clock balance"
