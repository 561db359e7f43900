# -----------------------------------------------------------------------------
# vre_top_func.sdc  Functional mode of the engine
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set clk_period 740.7

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Clock lite_clk
# -----------------------------------------------------------------------------

# lite_clk_en is high in every second clk cycle, so the gate passes every
# second rising edge of clk and a pulse of half a clk period. The clock is
# defined on the gate's output, where its latency is traced through the
# gate's clock arc alone. The master is named, because the timer's own
# search for it took most of an hour on the whole top.
set lite_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *u_lite_clock_gate*]

create_generated_clock -name lite_clk -source [get_pins -of_objects $lite_gate -filter "name == CLK"] \
  -master_clock clk -edges {1 2 5} [get_pins -of_objects $lite_gate -filter "name == GCLK"]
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
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

# test_mode is 0 in this mode, so the clock gates follow their enables and
# both resets pass their synchronizers. Sign-off holds scan_en at 0 too.
#
# The layout flow leaves both free within the shift period. The shift paths
# are then repaired for hold together with the functional ones, and the
# flow's repair sees the slew of the two trees, which it skips on a constant
# net although sign-off still checks it.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]

  # test_mode never changes while the chains shift, so it needs no hold
  set_false_path -hold -from [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Tile feedthroughs
# -----------------------------------------------------------------------------

set tiles [get_cells -hierarchical -filter "ref_name == vre_tile"]

# A tile passes scan_in_test on to the next tile as test_mode, and its timing
# view gives no arc from a constant input
set_case_analysis 0 [get_pins -of_objects $tiles -filter "name == scan_out_test"]

# The mask shifts a 0 into its top bit at every hop, so the view has no arc
# to that bit
set_case_analysis 0 [get_pins -of_objects $tiles -filter "lib_pin_name == bus_out_mask[3]"]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_in_en passes on like scan_in_test and carries scan_en's 0
  set_case_analysis 0 [get_pins -of_objects $tiles -filter "name == scan_out_en"]
}

# -----------------------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set axi_inputs  [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set axi_budget  [expr {0.40 * $clk_period}]

set_input_delay  {*}$outside -max $axi_budget $axi_inputs
set_input_delay  {*}$outside -min 0           $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0           $axi_outputs

set stream_inputs  [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set stream_budget  [expr {0.45 * $clk_period}]

set_input_delay  {*}$outside -max $stream_budget $stream_inputs
set_input_delay  {*}$outside -min 0              $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0              $stream_outputs

# The chains carry no functional data, so their ports keep the half period
# that the tester gets in shift mode.
set chain_inputs  [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set chain_budget  [expr {0.50 * $clk_period}]

set_input_delay  {*}$outside -max $chain_budget $chain_inputs
set_input_delay  {*}$outside -min 0             $chain_inputs
set_output_delay {*}$outside -max $chain_budget $chain_outputs
set_output_delay {*}$outside -min 0             $chain_outputs

# No chain shifts in this mode and the SoC samples no scan output, so the
# chain ports have no setup check here. Their hold checks stay.
set_false_path -setup -from $chain_inputs
set_false_path -setup -to   $chain_outputs

set enable_budget [expr {0.50 * $clk_period}]

set_input_delay {*}$outside -max $enable_budget [get_ports lite_clk_en]
set_input_delay {*}$outside -min 0              [get_ports lite_clk_en]

# -----------------------------------------------------------------------------
# Ports on lite_clk
# -----------------------------------------------------------------------------

set lite_outside [at_mean_arrival lite_clk]

set lite_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                             s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set lite_budget  [expr {0.50 * 2 * $clk_period}]

set_input_delay  {*}$lite_outside -max $lite_budget $lite_inputs
set_input_delay  {*}$lite_outside -min 0            $lite_inputs
set_output_delay {*}$lite_outside -max $lite_budget $lite_outputs
set_output_delay {*}$lite_outside -min 0            $lite_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous and enter through two-stage synchronizers in
# their own domains. The first stage gets one clk period to resolve, and
# the hold check is dropped because the port has no clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]

# Each AXI valid port is also held low by its own reset port, so that it is
# low at the first edge at which that reset is. The path gets the cycle in
# which the reset falls, less the port's output budget: a reset that falls
# at the start of a clk cycle (a lite_clk cycle for s_axil) has the valid
# low at the receiver by the edge that ends it.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
  -to [get_ports {m_axi_arvalid m_axis_tvalid}]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports lite_rst_n] \
  -to [get_ports {s_axil_bvalid s_axil_rvalid}]
