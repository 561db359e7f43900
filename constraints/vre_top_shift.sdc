# -----------------------------------------------------------------------------
# vre_top_shift.sdc  Scan shift mode of the engine
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: the scan muxes select the chains, every clock gate is open
# and both resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set tiles [get_cells -hierarchical -filter "ref_name == vre_tile"]

# A tile passes scan_in_en on to the next tile, and its timing view gives no
# arc from a constant input
set_case_analysis 1 [get_pins -of_objects $tiles -filter "name == scan_out_en"]

# scan_in_test passes on the same way and carries test_mode's 1
set_case_analysis 1 [get_pins -of_objects $tiles -filter "name == scan_out_test"]

# The mask shifts a 0 into its top bit at every hop, so the view has no arc
# to that bit
set_case_analysis 0 [get_pins -of_objects $tiles -filter "lib_pin_name == bus_out_mask[3]"]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# The open gate passes every edge of clk, so lite_clk follows clk. It is
# defined on the gate's output because the timer passes no edge through a
# gate whose test enable is held at 1. The master is named, because the
# timer's own search for it took most of an hour on the whole top.
set lite_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *u_lite_clock_gate*]

create_generated_clock -name lite_clk -source [get_pins -of_objects $lite_gate -filter "name == CLK"] \
  -master_clock clk -combinational [get_pins -of_objects $lite_gate -filter "name == GCLK"]
set_clock_uncertainty -setup 22 [get_clocks lite_clk]
set_clock_uncertainty -hold  10 [get_clocks lite_clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tester drives and samples every port on clk, with half the shift
# period on each side.
set outside [at_mean_arrival clk]
set budget  [expr {0.50 * $shift_period}]

set clocked_inputs  [get_ports {lite_clk_en m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                                m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                                s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready scan_in*}]

set_input_delay  {*}$outside -max $budget $clocked_inputs
set_input_delay  {*}$outside -min 0       $clocked_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# In test mode both resets act straight from the ports and are held
# inactive while the chains shift. They are bounded like asynchronous
# inputs and get no hold check.
set_max_delay -ignore_clock_latency $budget -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
