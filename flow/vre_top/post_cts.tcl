# -----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks on the tree, port budgets, then repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc center {box} {
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin joins the net that feeds the leaf buffer of the nearest
# register, one level above the register clock pins. The SRAM is clocked
# about one buffer earlier than the registers that drive its inputs, which
# keeps hold at its inputs and gives the time to its read path. Registers
# behind clock gates are passed over.
proc leaf_buffer {register} {
  set net [[$register findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
    set buffer [leaf_buffer $inst]
    if {$buffer ne ""} {
      lappend leaves [concat [center [$inst getBBox]] [list $buffer]]
    }
  }
}

set hung 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]

  set nearest ""
  set best 1e9
  foreach leaf $leaves {
    lassign $leaf x y buffer
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} {
    error "post_cts.tcl: no leaf buffer for $name"
  }
  $pin connect [[$nearest findITerm A] getNet]
  incr hung
}
puts "SRAM clocks: $hung pins one level above the register leaves"

# -----------------------------------------------------------------------------
# Port budgets on the built tree, then repair
# -----------------------------------------------------------------------------

# The constraints are read again so that port delays count from the mean
# arrival of the tree just built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
