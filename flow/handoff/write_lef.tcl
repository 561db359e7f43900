# -----------------------------------------------------------------------------
# write_lef.tcl  Abstract of a routed level
# -----------------------------------------------------------------------------

read_db $::env(VIEW_DB)

set full_lef $::env(VIEW_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef

# The abstract gives every shape of the grid as supply pins, from the rails
# up, and blocks the whole die on every layer. Where a supply layer is named,
# only the straps on it are kept as pins. That layer carries no signal, so
# its blockage goes too, and the via definitions that only the dropped
# shapes used.
set supply_layer [expr {[info exists ::env(VIEW_SUPPLY_LAYER)] ? $::env(VIEW_SUPPLY_LAYER) : ""}]

set lines [split [read [set full_file [open $full_lef]]] "\n"]
close $full_file
file delete $full_lef

set kept {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section [expr {$pin in {VDD VSS} ? "supply" : "pin"}]
  } elseif {[regexp {^  OBS} $line]} {
    set section "blockage"
  } elseif {[regexp {^  END} $line]} {
    set section ""
  }
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if {$supply_layer eq ""} {
    lappend kept $line
    continue
  }
  if {$section eq "supply" && [regexp {^\s+(LAYER|VIA|RECT|POLYGON) } $line]} {
    if {$layer ne $supply_layer || [regexp {^\s+VIA } $line]} continue
  }
  if {$section eq "blockage" && $layer eq $supply_layer} continue
  lappend kept $line
}

# Via definitions that nothing uses any longer
set used {}
foreach line $kept {
  if {[regexp {^\s+VIA \S+ \S+ (\S+) ;} $line -> via]} {
    dict set used $via 1
  }
}
set written {}
set skip 0
foreach line $kept {
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set skip [expr {![dict exists $used $via]}]
  }
  if {!$skip} {
    lappend written $line
  }
  if {[regexp {^END } $line] && $skip} {
    set skip 2
  } elseif {$skip == 2 && $line eq ""} {
    set skip 0
  }
}

set lef_file [open $::env(VIEW_LEF) w]
puts -nonewline $lef_file [join $written "\n"]
close $lef_file
