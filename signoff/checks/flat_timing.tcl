# -----------------------------------------------------------------------------
# flat_timing.tcl  Setup or hold across the hierarchy
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set side   [check_env CHECK_SIDE]
set limit  [check_env CHECK_SLACK_PS]
set report [check_env CHECK_REPORT]
switch -- $side {
  max     { set name setup }
  min     { set name hold }
  default { error "flat_timing.tcl: CHECK_SIDE is max or min, not $side" }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set worst [worst_slack -$side]
set total [total_negative_slack -$side]
foreach value [list $worst $total] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "flat_timing.tcl: no $name slack ($value), so nothing was timed"
  }
}

set out [open $report w]
puts $out "Flat $name timing of $check_top at the $check_corner corner (ps)"
puts $out [format "%-12s %.1f" "WNS" [expr {min($worst, 0.0)}]]
puts $out [format "%-12s %.1f" "Worst slack" $worst]
puts $out [format "%-12s %.1f" "TNS" $total]
close $out
report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set failed 0
set verdict [expr {$worst >= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "CHECK flat_%s_wns_%s %.1f %s %s" $name $check_corner $worst $limit $verdict]

set verdict [expr {$total >= 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "CHECK flat_%s_tns_%s %.1f 0 %s" $name $check_corner $total $verdict]
exit $failed
