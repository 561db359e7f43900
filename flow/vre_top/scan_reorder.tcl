# -----------------------------------------------------------------------------
# scan_reorder.tcl  Top chains reordered by clock leaf after the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common scan_cells.tcl]

set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Within each of the top's own chains, flops on one clock leaf follow each
# other, so that most shift paths share their clock up to the leaf. Leaves
# in the west half of the chain's stripe run north and those in the east
# half run back south, so that both ends stay near the south edge.
proc scan_reader {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set reordered 0
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set out_buffer [$block findInst "scan_out_${bit}_scan_buf"]
  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set first ""
  while {$first eq ""} {
    set first [scan_reader $in_net]
    if {$first ne ""} {
      break
    }
    set next ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set in_net $next
  }
  if {$first eq "" || ![is_scan_flop [[$first getMaster] getName]] || $out_buffer eq "NULL"} {
    continue
  }

  set flops {}
  set inst $first
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_reader [[$inst findITerm QN] getNet]]
  }

  array unset leaf
  set xs {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    lappend xs $x
    lappend leaf([[[$inst findITerm CLK] getNet] getName]) [list $x [microns [$box yCenter]] $inst]
  }
  set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]

  set north {}
  set south {}
  foreach name [array names leaf] {
    set members [lsort -real -index 1 $leaf($name)]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    if {$mean_x < $middle} {
      lappend north [list $mean_y $members]
    } else {
      lappend south [list $mean_y [lreverse $members]]
    }
  }
  set order {}
  foreach group [concat [lsort -real -index 0 $north] [lsort -real -decreasing -index 0 $south]] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 2]
    }
  }

  # A chain never ends on a reset synchronizer, whose first stage must read
  # nothing but its port.
  if {[string match *reset_sync* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail [$out_buffer findITerm A]
  $tail disconnect
  $tail connect $net

  incr reordered
  puts "Scan reorder: chain $bit, [llength $order] flops on [array size leaf] leaves"
}
if {$reordered == 0} {
  error "post_cts.tcl: no chain of the top's own flops found"
}

