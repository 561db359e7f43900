# -----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across the hierarchy, one corner and mode
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set sides  [check_env CHECK_SIDE]
set limit  [check_env CHECK_SLACK_PS]
set report [check_env CHECK_REPORT]
set mode   [check_env CHECK_MODE]
if {$sides eq "both"} {
  set sides {max min}
}
foreach side $sides {
  if {$side ni {max min}} {
    error "flat_timing.tcl: CHECK_SIDE is max, min or both, not $side"
  }
}
set side_name [dict create max setup min hold]

# The worst path of a side, through the given pins if any, printed in the log
proc print_worst_path {side name label through} {
  set options [list -path_delay $side -sort_by_slack -group_path_count 1]
  if {$through ne ""} {
    lappend options -through $through
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    error "flat_timing.tcl: no $name path $label"
  }
  set path [lindex $paths 0]
  puts [format "PATH %s %s %s%s: %s -> %s, slack %.1f" $name $::check_corner $::mode $label \
          [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]] \
          [get_property $path slack]]
}

# The pins of every hardened block's copies, where paths cross its edge
set edge_pins {}
foreach {module netlist spef} $check_blocks {
  foreach copy [get_cells -filter "ref_name == $module" *] {
    set edge_pins [concat $edge_pins [get_pins -of_objects $copy]]
  }
}

# -----------------------------------------------------------------------------
# Slack of each side, and its worst path
# -----------------------------------------------------------------------------

set out [open $report w]
puts $out "Flat timing of $check_top at the $check_corner corner in $mode mode (ps)"
close $out

set failed 0
foreach side $sides {
  set name  [dict get $side_name $side]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  foreach value [list $worst $total] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "flat_timing.tcl: no $name slack ($value), so nothing was timed"
    }
  }

  # The worst path stands in the log as well as in the report
  print_worst_path $side $name "" {}

  set out [open $report a]
  puts $out ""
  puts $out [format "%-12s %s" "Check" $name]
  puts $out [format "%-12s %.1f" "WNS" [expr {min($worst, 0.0)}]]
  puts $out [format "%-12s %.1f" "Worst slack" $worst]
  puts $out [format "%-12s %.1f" "TNS" $total]
  close $out
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report

  # Paths that cross a block's edge, such as the scan chains from tile to
  # tile, are named apart, since only a flat session times them whole.
  if {$edge_pins ne ""} {
    print_worst_path $side $name " across a block edge" $edge_pins
    set out [open $report a]
    puts $out ""
    puts $out "Worst $name path across a block edge"
    close $out
    report_checks -path_delay $side -through $edge_pins -fields {slew cap fanout} -digits 1 >> $report
  }

  set suffix "${check_corner}_$mode"
  set verdict [expr {$worst >= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CHECK flat_%s_wns_%s %.1f %s %s" $name $suffix $worst $limit $verdict]

  set verdict [expr {$total >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CHECK flat_%s_tns_%s %.1f 0 %s" $name $suffix $total $verdict]
}
exit $failed
