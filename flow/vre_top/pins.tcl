# -----------------------------------------------------------------------------
# pins.tcl  Top ports along the south edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# Port bits whose names match a pattern, buses in ascending bit order
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend bits [list $base $index $name]
    } else {
      lappend bits [list $name 0 $name]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port matches $pattern"
  }
  lmap bit [lsort -index 0 [lsort -integer -index 1 $bits]] { lindex $bit 2 }
}

# -----------------------------------------------------------------------------
# Order along the edge, west to east
# -----------------------------------------------------------------------------

# The AXI4-Lite and stream ports sit west of the clock, the read master
# east of it, and the chains at both ends, each half of them under the
# columns that they enter.
set chain_bits {}
foreach direction {in out} {
  lappend chain_bits {*}[port_bits scan_${direction}*]
}
set west_chains [lsearch -all -inline -regexp $chain_bits {\[([0-9]|1[0-5])\]$}]
set east_chains [lsearch -all -inline -regexp $chain_bits {\[(1[6-9]|2[0-9]|3[01])\]$}]

set order {}
lappend order {*}$west_chains
lappend order {*}[port_bits s_axil_*] {*}[port_bits irq] {*}[port_bits lite_rst_n]
lappend order {*}[port_bits m_axis_*]
lappend order {*}[port_bits lite_clk_en] {*}[port_bits rst_n] {*}[port_bits scan_en] {*}[port_bits test_mode]
lappend order {*}[port_bits m_axi_ar*] {*}[port_bits m_axi_r*]
lappend order {*}$east_chains

# The clock takes the middle slot of the edge
set order [linsert $order [expr {[llength $order] / 2}] clk]

set placed [llength $order]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "pins.tcl: $placed of $ports ports have a slot"
}

# -----------------------------------------------------------------------------
# Slots
# -----------------------------------------------------------------------------

# Pins keep 5 um from the corners, on M5 with at least one free track
# between neighbours.
set edge_margin 5.0
set track_pitch 0.048
set pitch [expr {floor(($die_width - 2 * $edge_margin) / $placed / $track_pitch) * $track_pitch}]
if {$pitch < 2 * $track_pitch} {
  error "pins.tcl: $placed pins do not fit the south edge of $die_width um"
}
set first [expr {($die_width - ($placed - 1) * $pitch) / 2}]

set slot 0
foreach name $order {
  place_pin -pin_name $name -layer M5 -location [list [expr {$first + $slot * $pitch}] 0] -force_to_die_boundary
  incr slot
}

puts [format "Top pins: %d on the south edge at %.3f um, clk at x = %.3f um" \
  $placed $pitch [expr {$first + [lsearch -exact $order clk] * $pitch}]]
