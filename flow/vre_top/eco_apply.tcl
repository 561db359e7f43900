# -----------------------------------------------------------------------------
# eco_apply.tcl  Threshold swaps on the routed top's database
# -----------------------------------------------------------------------------

# Reads the filled database of the routed top, gives each listed instance its
# twin of another threshold, and writes the database that the final report
# and the GDS merge of the ECO take. The twins share footprint and pin
# shapes, so no wire changes; a swap that would change either stops the
# stage.

foreach name {ECO_DB_IN ECO_DB_OUT ECO_SWAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_apply.tcl: $name is not set"
  }
}

read_db $::env(ECO_DB_IN)
set db    [ord::get_db]
set block [[$db getChip] getBlock]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set count 0
set in [open $::env(ECO_SWAPS) r]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco_apply.tcl: unparsed swap line '$line'"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply.tcl: no instance $name in the database"
  }
  set here [$inst getMaster]
  if {[$here getName] ne $old} {
    error "eco_apply.tcl: $name is [$here getName], not $old"
  }
  set twin [$db findMaster $new]
  if {$twin eq "NULL"} {
    error "eco_apply.tcl: no master $new in the database"
  }
  if {[$twin getWidth] != [$here getWidth] || [$twin getHeight] != [$here getHeight]} {
    error "eco_apply.tcl: $new and $old differ in size"
  }
  if {[pin_shapes $twin] ne [pin_shapes $here]} {
    error "eco_apply.tcl: $new and $old differ in pin shapes"
  }
  if {![$inst swapMaster $twin]} {
    error "eco_apply.tcl: $name could not take $new"
  }
  incr count
}
close $in

write_db $::env(ECO_DB_OUT)
puts "ECO: $count cells given their twins, written to $::env(ECO_DB_OUT)"
