# -----------------------------------------------------------------------------
# vre_tile_shift.sdc  Scan shift mode of one tile
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds every scan flop on its scan input and every clock gate
# open. The tester drives both controls, so they are constant here.
set_case_analysis 1 [get_ports scan_in_en]
set_case_analysis 1 [get_ports scan_in_test]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set data_inputs [get_ports {bus_in_* ret_in_* scan_in_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Column bus, return chain and scan chains
# -----------------------------------------------------------------------------

# The hop budgets of the functional mode hold here too. A hop's delays do
# not depend on the period, and its hold check is the same.
set hop_max   380.8
set hop_min     0.0
set hold_out  -30.0

set hop_inputs  [get_ports {bus_in_* ret_in_* scan_in_data*}]
set hop_outputs [get_ports {bus_out_* ret_out_* scan_out_data*}]

set_input_delay  {*}$outside -max $hop_max  $hop_inputs
set_input_delay  {*}$outside -min $hop_min  $hop_inputs
set_output_delay {*}$outside -max $hop_max  $hop_outputs
set_output_delay {*}$outside -min $hold_out $hop_outputs
