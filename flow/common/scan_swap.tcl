# -----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops and clock gates on the test controls
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Drops a tie cell once nothing reads it any more
proc drop_if_unread {net} {
  if {$net eq "NULL"} {
    return
  }
  set readers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# The scan twin has more pins than the flop, so the flop is rebuilt under
# its own name rather than given a new master in place.
proc rebuild_as {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set twin  [odb::dbInst_create $block $master "${name}_scan_twin"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set scan_enable [port_net $::env(SCAN_ENABLE_PORT)]
set test_mode   [port_net $::env(TEST_MODE_PORT)]

# -----------------------------------------------------------------------------
# Flops to their scan twins
# -----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set inst [rebuild_as $inst [$db findMaster $twin]]
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates open in test mode
# -----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net ne $test_mode} {
    $test_pin disconnect
    $test_pin connect $test_mode
    drop_if_unread $old_net
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan_swap.tcl: $plain flops or latches have no scan twin"
}

puts "Scan swap: $swapped flops on $::env(SCAN_ENABLE_PORT), [llength $gates] clock gates on $::env(TEST_MODE_PORT)"
