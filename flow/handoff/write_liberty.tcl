# -----------------------------------------------------------------------------
# write_liberty.tcl  Timing view of a routed level, one corner
# -----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one
# session the fast view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set_propagated_clock [all_clocks]

# The model holds the clock tree from the pin in; a source latency would be
# counted into every arc.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
