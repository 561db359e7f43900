# -----------------------------------------------------------------------------
# check_sdc.tcl  Constraints of one mode on the final netlist
# -----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)
set mode  $::env(CHECK_MODE)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design -no_black_boxes $level]} {
  error "check_sdc.tcl: $level has cells that no library holds"
}
read_spef $::env(CHECK_SPEF)

# The constraints are read as sign-off reads them, with the mode named and
# the port delays taken from the built tree.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "Mode $mode of $level: clocks $clocks"
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Gaps
# -----------------------------------------------------------------------------

# Asynchronous inputs have a maximum delay to their synchronizer and no
# input delay. Every other input and every output must have a delay.
set clean [check_setup -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]
check_setup -verbose -no_input_delay > $::env(CHECK_REPORT)
set report_file [open $::env(CHECK_REPORT)]
set undelayed [regexp -all -inline -line {^  (\S+)$} [read $report_file]]
close $report_file
set undelayed [lmap {line port} $undelayed { set port }]
set unexpected [lmap port $undelayed { if {$port in $::env(CHECK_ASYNC_INPUTS)} continue; set port }]
if {[llength $unexpected]} {
  puts "Inputs without a delay: [lrange $unexpected 0 19]"
}

set faults [expr {!$clean + [llength $unexpected] + ([llength $clocks] == 0)}]
puts "CHECK handoff_sdc_$mode $faults 0 [expr {$faults ? "FAIL" : "PASS"}]"
