# -----------------------------------------------------------------------------
# scan_reorder.tcl  Top chains reordered by clock leaf after the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common scan_cells.tcl]

set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Placement repair can put buffers or inverter pairs between a flop and the
# next scan input, so the walk passes through them. It gives the next flop
# and the net that its scan input sits on.
proc scan_reader {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
          lappend queue $out_net
        }
      }
    }
  }
  return {}
}

# Buffers left with no load once a scan input moves away
proc drop_unloaded {net} {
  set block [ord::get_db_block]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input_net eq "NULL"} {
      return
    }
    set net $input_net
  }
}

# Within each of the top's own chains, flops on one clock leaf follow each
# other, so that most shift paths share their clock up to the leaf. Leaves
# in the west half of the chain's stripe run north and those in the east
# half run back south, so that both ends stay near the south edge.
set reordered 0
set chained 0
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set out_buffer [$block findInst "scan_out_${bit}_scan_buf"]
  set found [scan_reader [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  if {$found eq "" || $out_buffer eq "NULL"} {
    continue
  }
  lassign $found first in_net
  if {![is_scan_flop [[$first getMaster] getName]]} {
    continue
  }

  set flops {}
  set inst $first
  while {$inst ne ""} {
    lappend flops $inst
    set inst [lindex [scan_reader [[$inst findITerm QN] getNet]] 0]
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

  set old_nets {}
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $in_net} {
      lappend old_nets [[$pin getNet] getName]
    }
    $pin disconnect
  }
  set net $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail [$out_buffer findITerm A]
  $tail disconnect
  $tail connect $net
  foreach name [lsort -unique $old_nets] {
    set old_net [$block findNet $name]
    if {$old_net ne "NULL"} {
      drop_unloaded $old_net
    }
  }

  incr reordered
  incr chained [llength $order]
  puts "Scan reorder: chain $bit, [llength $order] flops on [array size leaf] leaves"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "scan_reorder.tcl: chains of the top hold $chained of $scan_flops scan flops"
}
if {$reordered == 0} {
  error "post_cts.tcl: no chain of the top's own flops found"
}

