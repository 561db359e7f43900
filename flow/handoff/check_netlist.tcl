# -----------------------------------------------------------------------------
# check_netlist.tcl  Final netlist of a level, linked to its cells
# -----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design -no_black_boxes $level

# Beside LEF the link leaves a cell that no library times as an empty box,
# so every master is looked up in the timing libraries too.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}

set untimed {}
foreach master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend untimed $master
  }
}

set instances [tcl::mathop::+ {*}[dict values $masters]]
puts "Netlist of $level: $instances instances of [dict size $masters] cells"
foreach master $untimed {
  puts "No timing view of $master ([dict get $masters $master] instances)"
}
puts "CHECK handoff_netlist [llength $untimed] 0 [expr {[llength $untimed] ? "FAIL" : "PASS"}]"
