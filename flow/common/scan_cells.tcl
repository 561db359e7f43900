# -----------------------------------------------------------------------------
# scan_cells.tcl  Scan cells and ports shared by the scan steps
# -----------------------------------------------------------------------------

# Every rising-edge flop that synthesis may use has a mux-scan twin of the
# same drive and threshold with pins CLK, D, SE, SI and QN.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {master_name} {
  regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name
}

proc is_clock_gate {master_name} {
  regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_} $master_name
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}
