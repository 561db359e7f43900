# -----------------------------------------------------------------------------
# scan_stitch.tcl  Top chains by location, column chains turned south
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  return [$bterm getNet]
}

# The net behind the buffers and inverter pairs that repair put on a port.
# Repair before the stitch can split a port's path with a pair of inverters,
# and a walk over buffers alone then misses the tile behind them.
proc past_repeaters {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[lindex $loads 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# The tile pin of a given name on a net, or NULL
proc tile_pin_on {net pin_name} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vre_tile" && [[$iterm getMTerm] getName] eq $pin_name} {
      return $iterm
    }
  }
  return NULL
}

# Drives a scan output port from a net through a buffer at x, y. The port
# was tied low in the RTL, so its tie cell goes.
proc drive_port {port net x y} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_stitch.tcl: $port is driven by [$driver getName], not a tie"
      }
      odb::dbInst_destroy $driver
    }
  }
  # Brackets in a cell name are escaped differently in the layout and in
  # extracted parasitics, so the name takes the bit after an underscore.
  set name "[string map {\[ _ \] {}} $port]_scan_buf"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Chains through the tile columns
# -----------------------------------------------------------------------------

# A column chain enters its first tile from its scan input and passes each
# tile on to the next. From the last tile's north edge a buffer in the north
# channel turns it back to its scan output on the south edge.
set top_inputs {}
set column_chains 0
set tile_scan_pins 0
set north_offset [expr {$::env(TOP_CHANNEL) / 2.0}]
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set net [past_repeaters [port_net "scan_in\[$bit\]"]]
  set pin NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vre_tile"} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    lappend top_inputs $bit
    continue
  }
  incr tile_scan_pins
  set out_name [string map {scan_in_data scan_out_data} [[$pin getMTerm] getName]]
  set in_name  [[$pin getMTerm] getName]
  while 1 {
    set out_pin [[$pin getInst] findITerm $out_name]
    set out_net [$out_pin getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "[[$pin getInst] getName]_${out_name}_scan"]
      $out_pin connect $out_net
    }
    set next [tile_pin_on [past_repeaters $out_net] $in_name]
    if {$next eq "NULL"} {
      break
    }
    set pin $next
    incr tile_scan_pins
  }
  lassign [$out_pin getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [expr {[ord::dbu_to_microns $y] + $north_offset}]
  drive_port "scan_out\[$bit\]" $out_net $x $y
  incr column_chains
}

# Every scan input of every tile must lie on a column chain, or a port
# whose path the walk lost would be taken for a chain of the top's flops.
set tile_scan_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vre_tile"} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_in_data* [[$iterm getMTerm] getName]]} {
        incr tile_scan_inputs
      }
    }
  }
}
if {$tile_scan_pins != $tile_scan_inputs} {
  error "scan_stitch.tcl: column chains reach $tile_scan_pins of $tile_scan_inputs tile scan inputs"
}

# -----------------------------------------------------------------------------
# Chains through the top's own flops
# -----------------------------------------------------------------------------

# Flops go into stripes of equal count, west to east. Each chain runs north
# through the west half of its stripe and back south through the east half,
# so that both ends lie near the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    lappend flops [concat [location $inst] [list $inst]]
  }
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]
set chains [llength $top_inputs]
if {$count < 2 * $chains} {
  error "scan_stitch.tcl: $count scan flops for $chains chains"
}

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set stripe [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
                    [lsort -real -decreasing -index 1 [lrange $stripe $half end]]]

  # A chain never ends on a reset synchronizer, whose first stage must read
  # nothing but its port.
  if {[string match *reset_sync* [[lindex $order end 2] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set bit [lindex $top_inputs $k]
  set net [past_repeaters [port_net "scan_in\[$bit\]"]]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $pin connect $net
    }
  }
  lassign [lindex $order end] x y
  drive_port "scan_out\[$bit\]" $net $x $y
  lappend lengths [llength $order]
}

puts "Scan stitch: $column_chains column chains turned south, $count top flops in $chains chains of [join $lengths {, }]"
