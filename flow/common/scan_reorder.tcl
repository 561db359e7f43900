# -----------------------------------------------------------------------------
# scan_reorder.tcl  Chains reordered by clock leaf after the tree
# -----------------------------------------------------------------------------

# Within each chain, flops on one leaf of the clock tree follow each other,
# so that most shift paths share their clock up to the leaf. The leaves are
# taken south to north by their mean height, which keeps the chain running
# north. This saves most hold buffers between neighbours on the chain.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc scan_reader {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved 0
for {set k 0} {$k < $chains} {incr k} {
  set in_net  [$block findNet scan_chain_${k}_in]
  set out_buf [$block findInst scan_chain_${k}_out_buf]
  if {$in_net eq "NULL" || $out_buf eq "NULL"} {
    error "scan_reorder.tcl: chain $k has no ends"
  }

  # Present order
  set flops {}
  set inst [scan_reader $in_net]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_reader [[$inst findITerm QN] getNet]]
  }

  # Groups by leaf net, south to north
  array unset leaf
  foreach inst $flops {
    set box [$inst getBBox]
    lappend leaf([[[$inst findITerm CLK] getNet] getName]) \
      [list [ord::dbu_to_microns [$box yCenter]] [ord::dbu_to_microns [$box xCenter]] $inst]
  }
  set groups {}
  foreach name [array names leaf] {
    set members [lsort -real -index 1 [lsort -real -index 0 $leaf($name)]]
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 2]
    }
  }

  # Stitch again in the new order
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail [$out_buf findITerm A]
  $tail disconnect
  $tail connect $net

  incr moved [llength $order]
  puts "Scan reorder: chain $k, [llength $order] flops on [array size leaf] leaves"
}
