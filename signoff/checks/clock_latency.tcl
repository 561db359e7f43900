# -----------------------------------------------------------------------------
# clock_latency.tcl  Insertion delay and skew at every flop
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set latency_limit [check_env CHECK_LATENCY_PS]
set skew_limit    [check_env CHECK_SKEW_PS]
set report        [check_env CHECK_REPORT]

# -----------------------------------------------------------------------------
# Late arrival at every clock pin
# -----------------------------------------------------------------------------

# Times count from the block's clock pin. The late arrival carries the
# constraints' derate, so the figures are those of the slow side of OCV.
set origin [get_property [get_ports [check_env CHECK_CLOCK_PORT]] arrival_max_rise]
if {![string is double -strict $origin]} {
  error "clock_latency.tcl: no arrival at the clock pin"
}

# Every flop, SRAM and block register clock pin is a sink. Clock gates are
# no sinks, since the registers behind them are counted.
set sinks {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sinks [list [expr {$arrival - $origin}] [get_full_name $pin] \
                      [get_property [get_property $pin instance] ref_name]]
}
if {[llength $sinks] == 0} {
  error "clock_latency.tcl: no register clock pin has an arrival"
}

set sinks    [lsort -real -index 0 $sinks]
set latest   [lindex $sinks end]
set latency  [lindex $latest 0]

# Skew is taken over the flops alone. The SRAMs are clocked about 50 ps
# ahead of the registers that drive them on purpose, so they count for
# insertion delay but not for skew.
set flops [lsearch -all -inline -glob -index 2 $sinks *ASAP7*]
if {[llength $flops] == 0} {
  error "clock_latency.tcl: no flop clock pin has an arrival"
}
set earliest [lindex $flops 0]
set skew     [expr {[lindex $flops end 0] - [lindex $earliest 0]}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set macro_count 0
foreach sink $sinks {
  if {![string match *ASAP7* [lindex $sink 2]]} {
    incr macro_count
  }
}

set out [open $report w]
puts $out "Clock arrival at $check_top, $check_corner corner, from the clock pin (ps)"
puts $out [format "%-12s %d" "Sinks" [llength $sinks]]
puts $out [format "%-12s %d" "Macro pins" $macro_count]
puts $out [format "%-12s %.1f" "Flop skew" $skew]
puts $out [format "%-12s %d" "Unclocked" [llength $unclocked]]
puts $out [format "%-12s %.1f" "Mean" [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]]
puts $out ""
puts $out "Latest"
foreach sink [lrange [lreverse $sinks] 0 19] {
  puts $out [format "  %8.1f  %-24s %s" {*}$sink]
}
puts $out "Earliest"
foreach sink [lrange $sinks 0 19] {
  puts $out [format "  %8.1f  %-24s %s" {*}$sink]
}
puts $out "Earliest flops"
foreach sink [lrange $flops 0 9] {
  puts $out [format "  %8.1f  %-24s %s" {*}$sink]
}
foreach pin $unclocked {
  puts $out "Unclocked  $pin"
}
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# The slow corner's results keep their plain names
set suffix [expr {$check_corner eq "slow" ? "" : "_$check_corner"}]

set failed 0
set verdict [expr {$latency <= $latency_limit && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "CHECK clock_latency%s %.1f %s %s" $suffix $latency $latency_limit $verdict]

set verdict [expr {$skew <= $skew_limit && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "CHECK clock_skew%s %.1f %s %s" $suffix $skew $skew_limit $verdict]

puts "Latest [lindex $latest 1], earliest [lindex $earliest 1], [llength $unclocked] unclocked"
exit $failed
