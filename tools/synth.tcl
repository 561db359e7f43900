# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first threshold read gives the flops and the clock gates, so LVT leads.
foreach vt {LVT SLVT RVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro_lib [split [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]] {
  read_liberty $macro_lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and scan cells, latches and asynchronous flops
# are left to the scan step or not used at all. Flops and clock gates stay
# LVT, like the clock tree, and only the two small gates serve for gating.
set_dont_use {
  DFFHQN*_ASAP7_75t_R
  DFFHQN*_ASAP7_75t_SL
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFL*_ASAP7*
  DFFASRHQN*_ASAP7*
  SDF*_ASAP7*
  DHL*_ASAP7*
  DLL*_ASAP7*
  ICG*_ASAP7*
}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the register-by-register
# check of the final netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -min_bits 3

# The scheduler's descriptor queue (one entry a tile, up to 6,912 bits at
# four rows) is built from registers and passes the default limit.
set_memory_limit 8192

read_rtl -top $top -language 1800-2017 {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
