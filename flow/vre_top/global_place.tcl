# -----------------------------------------------------------------------------
# global_place.tcl  Steps after the first global placement
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

source [file join $flow_dir north_channel.tcl]
source [file join $flow_dir scan_stitch.tcl]
