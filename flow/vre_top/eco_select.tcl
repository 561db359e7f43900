# -----------------------------------------------------------------------------
# eco_select.tcl  Threshold swaps that mend flat timing of the routed top
# -----------------------------------------------------------------------------

# One timing session at one corner, across the hierarchy: the routed top with
# every tile's netlist and parasitics. Flat timing counts delays that the
# top's own views leave out, such as the inputs of a gate that switch
# together, so the ECO is chosen here and not in the flow's session.
#
# A swap changes a cell to its twin of another threshold. The twins share
# their footprint and pins, so the routed wires stand. Only the top's own
# combinational cells are swapped, never a register, a clock cell, an SRAM
# or a cell inside a tile.
#
# ECO_STEP selects what the session does:
#   setup   at the slow corner, swap cells on paths whose setup slack is
#           under ECO_SETUP_PS to a faster twin, and write the swaps
#   hold    at the fast corner, with the setup swaps in, swap cells on paths
#           whose hold slack is under ECO_HOLD_PS to a slower twin
#   verify  at either corner, with every swap in: setup (slow) or hold
#           (fast) must reach its target. At the slow corner a hold swap
#           that costs setup is taken back and listed.
#
# ECO_SWAPS_IN lists swaps to apply first and ECO_SWAPS_OUT receives the list
# that the session ends with, one "instance old_cell new_cell" a line.
#
# The targets are aims with a margin above zero. A path that stays under its
# aim because no cell on it has a twin to go to (an input port's buffer
# that is already the slowest, for one) is listed, and the session fails
# only where slack is left under zero, the flat check's limit.

source [file join $::env(ROOT_DIR) signoff checks timing_session.tcl]

set step      [check_env ECO_STEP]
set setup_ps  [check_env ECO_SETUP_PS]
set hold_ps   [check_env ECO_HOLD_PS]
set swaps_out [check_env ECO_SWAPS_OUT]
set swaps_in  [expr {[info exists ::env(ECO_SWAPS_IN)] ? $::env(ECO_SWAPS_IN) : ""}]
set max_rounds 12

# Thresholds from fastest to slowest, by the kit's cell name suffix
set vt_order {SL L R}

proc vt_of {cell_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell_name -> vt]} {
    return $vt
  }
  return ""
}

proc twin_of {cell_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $cell_name "_ASAP7_75t_$vt" twin
  set cells [get_lib_cells -quiet */$twin]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# Only the top's own logic cells: no hierarchy separator in the name, no
# register, latch, clock gate, clock buffer, tie or filler.
proc swappable {inst} {
  set name [get_full_name $inst]
  if {[string first / $name] >= 0} {
    return 0
  }
  set cell [get_property $inst ref_name]
  if {[vt_of $cell] eq ""} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|DECAP|TAP)} $cell]} {
    return 0
  }
  if {[regexp {^clk|^clkbuf|^clkload} [get_property $inst name]]} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0 && [get_property $pin is_clock]} {
      return 0
    }
  }
  return 1
}

# swaps: instance name -> {original new}
array set swaps {}

proc apply_swap {name new_cell} {
  global swaps
  set inst [get_cells $name]
  set old [get_property $inst ref_name]
  if {[info exists swaps($name)]} {
    set original [lindex $swaps($name) 0]
  } else {
    set original $old
  }
  replace_cell $inst $new_cell
  set new_name [get_name $new_cell]
  if {$new_name eq $original} {
    unset swaps($name)
  } else {
    set swaps($name) [list $original $new_name]
  }
}

proc read_swaps {path} {
  set count 0
  set in [open $path r]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      error "eco_select.tcl: unparsed swap line '$line' in $path"
    }
    lassign $line name old new
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      error "eco_select.tcl: no instance $name"
    }
    set here [get_property $inst ref_name]
    if {$here ne $old && $here ne $new} {
      error "eco_select.tcl: $name is $here, not $old"
    }
    set cells [get_lib_cells -quiet */$new]
    if {[llength $cells] == 0} {
      error "eco_select.tcl: no library cell $new"
    }
    apply_swap $name [lindex $cells 0]
    incr count
  }
  close $in
  puts "ECO: $count swaps read from $path"
}

proc write_swaps {path} {
  global swaps
  set out [open $path w]
  puts $out "# instance old_cell new_cell, written by eco_select.tcl"
  foreach name [lsort [array names swaps]] {
    puts $out "$name [lindex $swaps($name) 0] [lindex $swaps($name) 1]"
  }
  close $out
  puts "ECO: [array size swaps] swaps written to $path"
}

# Cells of a path's data part that may be swapped
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[swappable $inst]} {
      lappend cells [get_full_name $inst]
    }
  }
  return [lsort -unique $cells]
}

proc list_left {side limit} {
  foreach path_end [failing $side $limit] {
    puts [format "ECO: left under the aim, %.1f ps at %s" [expr {[$path_end slack] * 1e12}] \
            [get_full_name [[$path_end path] pin]]]
  }
}

proc failing {side limit} {
  return [find_timing_paths -path_delay $side -slack_max [expr {$limit * 1.0}] \
            -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Setup: each round swaps every swappable cell on each failing path one step
# faster, RVT before LVT.
proc mend_setup {limit max_rounds} {
  global vt_order
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [failing max $limit]
    if {[llength $ends] == 0} {
      return 1
    }
    set changed 0
    foreach path_end $ends {
      foreach name [path_cells $path_end] {
        set cell [get_property [get_cells $name] ref_name]
        set vt [vt_of $cell]
        set faster [expr {[lsearch $vt_order $vt] - 1}]
        if {$faster < 0} {
          continue
        }
        set twin [twin_of $cell [lindex $vt_order $faster]]
        if {$twin ne ""} {
          apply_swap $name $twin
          incr changed
        }
      }
    }
    puts [format "ECO: setup round %d, %d paths under %.1f ps, %d swaps, worst now %.1f ps" \
            $round [llength $ends] $limit $changed [worst_slack -max]]
    if {$changed == 0} {
      break
    }
  }
  list_left max $limit
  return [expr {[worst_slack -max] >= 0}]
}

# Hold: each round swaps the last swappable cell of each failing path one
# step slower; the cell nearest the capture flop shares least with other
# paths.
proc mend_hold {limit max_rounds} {
  global vt_order
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [failing min $limit]
    if {[llength $ends] == 0} {
      return 1
    }
    set changed 0
    foreach path_end $ends {
      set names [list]
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[swappable $inst]} {
          lappend names [get_full_name $inst]
        }
      }
      foreach name [lreverse $names] {
        set cell [get_property [get_cells $name] ref_name]
        set slower [expr {[lsearch $vt_order [vt_of $cell]] + 1}]
        if {$slower >= [llength $vt_order]} {
          continue
        }
        set twin [twin_of $cell [lindex $vt_order $slower]]
        if {$twin ne ""} {
          apply_swap $name $twin
          incr changed
          break
        }
      }
    }
    puts [format "ECO: hold round %d, %d paths under %.1f ps, %d swaps, worst now %.1f ps" \
            $round [llength $ends] $limit $changed [worst_slack -min]]
    if {$changed == 0} {
      break
    }
  }
  list_left min $limit
  return [expr {[worst_slack -min] >= 0}]
}

if {$swaps_in ne ""} {
  read_swaps [check_file $swaps_in]
}

set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]
puts [format "ECO: %s at %s, setup %.1f ps, hold %.1f ps before" \
        $step $check_corner $before_setup $before_hold]

set ok 1
switch -- $step {
  setup {
    if {$check_corner ne "slow"} { error "eco_select.tcl: setup is chosen at the slow corner" }
    set ok [mend_setup $setup_ps $max_rounds]
  }
  hold {
    if {$check_corner ne "fast"} { error "eco_select.tcl: hold is chosen at the fast corner" }
    set ok [mend_hold $hold_ps $max_rounds]
  }
  verify {
    if {$check_corner eq "slow"} {
      # A hold swap (to a slower twin) that puts a path under the setup
      # target is taken back.
      foreach path_end [failing max $setup_ps] {
        foreach name [path_cells $path_end] {
          if {![info exists swaps($name)]} { continue }
          lassign $swaps($name) original new
          if {[lsearch $vt_order [vt_of $new]] > [lsearch $vt_order [vt_of $original]]} {
            puts "ECO: hold swap of $name costs setup, taken back"
            apply_swap $name [lindex [get_lib_cells */$original] 0]
          }
        }
      }
      list_left max $setup_ps
      set ok [expr {[worst_slack -max] >= 0}]
    } else {
      list_left min $hold_ps
      set ok [expr {[worst_slack -min] >= 0}]
    }
  }
  default { error "eco_select.tcl: ECO_STEP is setup, hold or verify, not $step" }
}

write_swaps $swaps_out
puts [format "ECO: %s at %s, setup %.1f ps, hold %.1f ps after, %s" $step $check_corner \
        [worst_slack -max] [worst_slack -min] [expr {$ok ? "no slack under zero" : "SLACK UNDER ZERO"}]]
exit [expr {$ok ? 0 : 1}]
