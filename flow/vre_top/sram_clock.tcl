# -----------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins joined to the built tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

# -----------------------------------------------------------------------------
# Clock nets above a register
# -----------------------------------------------------------------------------

# The nets from the clock port down to a register's clock pin, each with its
# driver. Only the part above the first clock gate is returned, because an
# SRAM hung below a gate would be gated with its registers.
proc ungated_clock_nets {register} {
  set path {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set path [linsert $path 0 [list $net ""]]
      break
    }
    set path [linsert $path 0 [list $net $driver]]
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set path [lreplace $path 0 0 [list $net gate]]
      set gate_clock [[$driver getInst] findITerm CLK]
      if {$gate_clock eq "NULL"} {
        break
      }
      set net [$gate_clock getNet]
      continue
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  set nets {}
  foreach step $path {
    lassign $step net driver
    if {$driver eq "gate"} {
      break
    }
    lappend nets $step
  }
  return $nets
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM is clocked about TOP_SRAM_CLOCK_LEAD earlier than the mean
# arrival at the registers that drive its inputs. An early SRAM clock keeps
# hold at its inputs with few buffers and gives the read path the time. The
# pin joins the ungated net above those registers whose arrival is nearest
# to that aim, among the nets that pass within TOP_SRAM_CLOCK_REACH of the
# pin.
set lead  $::env(TOP_SRAM_CLOCK_LEAD)
set reach $::env(TOP_SRAM_CLOCK_REACH)

set joined {}
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  set pin  [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "post_cts.tcl: no register drives $name"
  }

  set sum 0.0
  array unset candidates
  foreach register $registers {
    set sum [expr {$sum + [pin_arrival [get_pins [$register getName]/CLK]]}]
    foreach step [ungated_clock_nets $register] {
      lassign $step net driver
      if {$driver ne ""} {
        set candidates([$net getName]) $driver
      }
    }
  }
  set aim [expr {$sum / [llength $registers] - $lead}]

  # The SRAM's clock pin is a heavy load (25 fF), so each net within reach
  # is tried and timed with the pin on it.
  set trials {}
  set nearest ""
  set nearest_distance 1e9
  foreach net_name [array names candidates] {
    set distance 1e9
    foreach iterm [[$block findNet $net_name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {min($distance, [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
    }
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net_name
    }
    if {$distance <= $reach} {
      lappend trials $net_name
    }
  }
  if {![llength $trials]} {
    set trials [list $nearest]
  }

  set best ""
  set best_error 1e9
  foreach net_name $trials {
    $pin connect [$block findNet $net_name]
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [get_pins $name/clk]] - $aim)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net_name
    }
    $pin disconnect
  }
  $pin connect [$block findNet $best]
  lappend joined [list $name $best $aim [llength $registers]]
}

estimate_parasitics -placement
foreach entry $joined {
  lassign $entry name net aim count
  set arrival [pin_arrival [get_pins $name/clk]]
  puts [format "SRAM clock: %-48s on %-24s %6.1f ps, aim %6.1f ps, %d input registers" \
    $name $net $arrival $aim $count]
}

