# -----------------------------------------------------------------------------
# check_block.tcl  Abstract and timing view of a level in use
# -----------------------------------------------------------------------------

set level   $::env(CHECK_LEVEL)
set name    $::env(CHECK_NAME)
set netlist $::env(CHECK_NETLIST)

# -----------------------------------------------------------------------------
# Socket netlist
# -----------------------------------------------------------------------------

# The level is placed once in a socket whose ports copy the ports of its own
# netlist, so that the abstract and the timing view must match the netlist
# pin for pin to link.
set declarations {}
set ports {}
set in_module 0
set netlist_file [open $netlist]
while {[gets $netlist_file line] >= 0} {
  if {[regexp "^module $level\\M" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb port]} {
    lappend declarations "  $direction $range$port;"
    if {$range eq ""} {
      lappend ports [list $port $direction]
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend ports [list "$port\[$bit\]" $direction]
      }
    }
  } elseif {$in_module && [llength $declarations] > 0} {
    break
  }
}
close $netlist_file
if {[llength $ports] == 0} {
  error "check_block.tcl: no port of $level in $netlist"
}

set port_names [lsort -unique [lmap declaration $declarations { lindex [string trimright $declaration ";"] end }]]
set socket_file [open $::env(CHECK_SOCKET) w]
puts $socket_file "module ${level}_socket ([join $port_names {, }]);"
puts $socket_file [join $declarations "\n"]
puts $socket_file "  $level u_block ([join [lmap port $port_names { string cat ".$port" "($port)" }] {, }]);"
puts $socket_file "endmodule"
close $socket_file

# -----------------------------------------------------------------------------
# Views and link
# -----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_SOCKET)
link_design -no_black_boxes ${level}_socket

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "check_block.tcl: no abstract of $level"
}
set lib_cell [get_lib_cells -quiet */$level]
if {[llength $lib_cell] != 1} {
  error "check_block.tcl: [llength $lib_cell] timing views of $level"
}

# -----------------------------------------------------------------------------
# Pins against the netlist
# -----------------------------------------------------------------------------

set signal_layers {}
set supply_layers {}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict incr supply_layers $layer
      } else {
        dict incr signal_layers $layer
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    lappend abstract_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
}

set timing_pins [lmap pin [get_lib_pins -of_objects $lib_cell] {
  list [get_property $pin name] [get_property $pin direction]
}]

set expected [lsort -index 0 $ports]
set faults 0
foreach {view pins} [list abstract $abstract_pins timing $timing_pins] {
  set pins [lsort -index 0 $pins]
  if {$pins ne $expected} {
    set missing [lmap port $expected { if {$port in $pins} continue; lindex $port 0 }]
    set extra   [lmap pin $pins { if {$pin in $expected} continue; lindex $pin 0 }]
    puts "The $view view differs from the netlist: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    incr faults
  }
}

set arcs [llength [get_timing_edges -of_objects [get_cells u_block]]]
puts "Abstract of $level: [llength $abstract_pins] signal pins on [dict keys $signal_layers],\
      supply on [dict keys $supply_layers]"
puts "Timing view of $level: [llength $timing_pins] pins, $arcs arcs"

if {[dict keys $signal_layers] ne $::env(CHECK_SIGNAL_LAYER)} {
  puts "Signal pins are not all on $::env(CHECK_SIGNAL_LAYER)"
  incr faults
}
if {[dict keys $supply_layers] ne $::env(CHECK_SUPPLY_LAYER)} {
  puts "Supply pins are not all on $::env(CHECK_SUPPLY_LAYER)"
  incr faults
}
if {$arcs == 0} {
  puts "The timing view has no arc"
  incr faults
}

puts "CHECK handoff_$name $faults 0 [expr {$faults ? "FAIL" : "PASS"}]"
