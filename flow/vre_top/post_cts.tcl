# -----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, chain order and repair on the tree
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $flow_dir sram_clock.tcl]
source [file join $flow_dir scan_reorder.tcl]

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

# The stage's metrics were taken before this hook, so they are taken again
# on the repaired tree.
report_metrics 4 "cts final"
