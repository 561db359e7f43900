# -----------------------------------------------------------------------------
# typical_view.tcl  Typical-corner timing view of a hardened level
# -----------------------------------------------------------------------------

# The flow writes the slow and fast views. Sign-off also reads a typical one,
# written here in a session of its own with only the typical cells loaded.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
}

read_db $::env(VIEW_DIR)/6_views.odb
read_sdc $::env(VIEW_DIR)/6_views.sdc
read_spef $::env(VIEW_DIR)/6_views.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_DIR)/$::env(VIEW_NAME)_typical.lib
