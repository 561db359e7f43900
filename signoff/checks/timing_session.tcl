# -----------------------------------------------------------------------------
# timing_session.tcl  Final layout of a level, flat, one corner
# -----------------------------------------------------------------------------

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_session.tcl: $name is not set"
  }
  return $::env($name)
}

proc check_file {path} {
  if {![file readable $path]} {
    error "timing_session.tcl: cannot read $path"
  }
  return $path
}

set check_top    [check_env CHECK_TOP]
set check_corner [check_env CHECK_CORNER]
set check_blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : ""}]
if {[llength $check_blocks] % 3} {
  error "timing_session.tcl: CHECK_BLOCKS takes module, netlist and SPEF in threes"
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach lib [check_env CHECK_LIBS] {
  read_liberty [check_file $lib]
}

# Hardened blocks enter as their own netlists, so that no timing view of
# theirs stands in for their cells.
foreach {module netlist spef} $check_blocks {
  read_verilog [check_file $netlist]
}
read_verilog [check_file [check_env CHECK_NETLIST]]

if {![link_design -no_black_boxes $check_top]} {
  error "timing_session.tcl: $check_top has cells that no library holds"
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

set top_spef [check_file [check_env CHECK_SPEF]]
read_spef $top_spef

set block_copies 0
foreach {module netlist spef} $check_blocks {
  set copies [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $copies] == 0} {
    error "timing_session.tcl: $check_top holds no instance of $module"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] [check_file $spef]
    incr block_copies
  }
}

# The constraints take their sign-off form, with port delays from the mean
# arrival of the built tree.
set ::env(SIGNOFF_MODE)   [check_env CHECK_MODE]
set ::env(SIGNOFF_CORNER) $check_corner
set ::clock_tree_built 1
read_sdc [check_file [check_env CHECK_SDC]]
set_propagated_clock [all_clocks]

# Port loads set by the constraints count only once the SPEF is read again.
read_spef $top_spef

# A SPEF read under the wrong path leaves its nets bare without an error.
# Tie cells and unloaded outputs stay bare in any layout, so a few are
# allowed.
set instance_count [llength [get_cells -hierarchical *]]
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  error "timing_session.tcl: no parasitic annotation report"
}
if {$bare > 0.01 * $instance_count} {
  error "timing_session.tcl: $bare drivers have no parasitics"
}

puts "Session: $check_top at $check_corner, $instance_count instances, $block_copies block copies,\
      $bare drivers without parasitics"
