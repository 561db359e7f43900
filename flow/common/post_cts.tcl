# -----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then repair
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] scan_reorder.tcl]

# The constraints are read again so that port delays count from the mean
# arrival of the tree just built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
