# -----------------------------------------------------------------------------
# north_channel.tcl  Ties of the last tile row into the north channel
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The last row is the highest one, and its return inputs on the north edge
# are tied low. Placement keeps the strip's logic out of the north channel,
# so each tie is moved next to its pin there and legalized later.
set tiles {}
set last_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vre_tile"} {
    set y [[$inst getBBox] yMax]
    lappend tiles [list $inst $y]
    set last_y [expr {max($last_y, $y)}]
  }
}

set moved 0
set gap [ord::microns_to_dbu 1.0]
foreach tile $tiles {
  lassign $tile inst y
  if {$y != $last_y} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && [string match TIE* [[$cell getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x
        $cell setLocation $x [expr {$y + $gap}]
        $cell setPlacementStatus PLACED
        incr moved
      }
    }
  }
}

puts "North channel: $moved ties beside the last tile row"
