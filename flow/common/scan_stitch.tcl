# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, south to north
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] scan_cells.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)

# The net on a flop's QN, made if the flop's output is unread
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Drives an output port from a chain's last net through a buffer. The port
# was tied low in the RTL, so its tie cell goes.
proc drive_port {port name net x y} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master]} {
        error "scan_stitch.tcl: $port is driven by $master, not a tie"
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buf"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# Buffers an input port whose readers are only being connected now, so that
# it has its own driver cell like every other port.
proc buffer_port {port name x y} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buf"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# -----------------------------------------------------------------------------
# Flops in stripes of equal count, west to east
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch.tcl: $count scan flops for $chains chains"
}

# -----------------------------------------------------------------------------
# Each stripe from its south pin to its north pin
# -----------------------------------------------------------------------------

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $count / $chains}]
  set last  [expr {($k + 1) * $count / $chains - 1}]
  set stripe [lsort -real -index 1 [lrange $flops $first $last]]

  lassign [lindex $stripe 0] x y
  set net [buffer_port "scan_in_data\[$k\]" scan_chain_${k}_in $x $y]
  foreach flop $stripe {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  lassign [lindex $stripe end] x y
  drive_port "scan_out_data\[$k\]" scan_chain_${k}_out $net $x $y
  lappend lengths [llength $stripe]
}

puts "Scan stitch: $count flops in $chains chains of [join $lengths {, }]"
