# -----------------------------------------------------------------------------
# vre_tile_func.sdc  Functional mode of one tile
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set data_inputs [get_ports {bus_in_* ret_in_* scan_in_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Column bus and return chain
# -----------------------------------------------------------------------------

# Hop budgets of the 10 um channel between neighbouring tiles, in ps. An
# output must hold its old value 30 ps past the mean clock arrival, so that
# the neighbour's input may count from its own mean arrival.
set hop_max   380.8
set hop_min     0.0
set hold_out  -30.0

set hop_inputs  [get_ports {bus_in_* ret_in_* scan_in_data*}]
set hop_outputs [get_ports {bus_out_* ret_out_* scan_out_data*}]

set_input_delay  {*}$outside -max $hop_max  $hop_inputs
set_input_delay  {*}$outside -min $hop_min  $hop_inputs
set_output_delay {*}$outside -max $hop_max  $hop_outputs
set_output_delay {*}$outside -min $hold_out $hop_outputs

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

set scan_controls_in  [get_ports {scan_in_en scan_in_test}]
set scan_controls_out [get_ports {scan_out_en scan_out_test}]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds both controls low, as the tester does in this mode.
  set_case_analysis 0 $scan_controls_in
} else {
  # The flow leaves them free, so that the enable tree is built and the shift
  # paths get hold repair, and times them against the whole period inside
  # the tile.
  set_input_delay  {*}$outside 0 $scan_controls_in
  set_output_delay {*}$outside 0 $scan_controls_out
}
