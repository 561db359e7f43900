# -----------------------------------------------------------------------------
# check_spef.tcl  Parasitics of a level read onto its netlist
# -----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design -no_black_boxes $level]} {
  error "check_spef.tcl: $level has cells that no library holds"
}

read_spef $::env(CHECK_SPEF)

# -----------------------------------------------------------------------------
# Drivers without parasitics
# -----------------------------------------------------------------------------

# Every layout leaves tie cells and drivers of unloaded nets bare, such as
# the unused carry outputs of adders, the last tile row's north outputs and
# unread SRAM bits. Any other bare driver is a net that the file lacks.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  error "check_spef.tcl: no parasitic annotation report"
}

set unloaded 0
set tie 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $driver]
  }
  # An unconnected output gives the net NULL
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net in {"" NULL} ? 0 :
                   [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                   + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {[llength $cell] && [string match TIE* [get_property $cell ref_name]]} {
    incr tie
  } elseif {[llength $pin] && $loads == 0} {
    incr unloaded
  } else {
    lappend missing $driver
  }
}

set instances [llength [get_cells -hierarchical *]]
puts "Parasitics of $level: $instances instances, $bare bare drivers ($unloaded unloaded, $tie tie cells)"
foreach driver [lrange $missing 0 19] {
  puts "Loaded driver without parasitics: $driver"
}
puts "CHECK handoff_spef_$::env(CHECK_CORNER) [llength $missing] 0 [expr {[llength $missing] ? "FAIL" : "PASS"}]"
