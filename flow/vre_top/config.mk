# -----------------------------------------------------------------------------
# config.mk  Flow settings of the top level
# -----------------------------------------------------------------------------

FLOW_DIR   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(FLOW_DIR)/../common)
ROOT_DIR   := $(abspath $(FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = vre_top
export DESIGN_NICKNAME = vre_top
export OPENROAD_EXE    = $(PNR_EXE)

# -----------------------------------------------------------------------------
# Netlist, constraints and libraries
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/vre_top/synth.v
export SDC_FILE            = $(ROOT_DIR)/constraints/vre_top_func.sdc
export TOP_SDC             = $(SDC_FILE)

# Abstract and timing views of the hardened tile, one Liberty file a corner
export TILE_VIEWS ?= $(ROOT_DIR)/build/vre_tile/results/asap7/vre_tile/base
export SRAM_LEF    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/vre_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/vre_tile_slow.lib

# The kit has no layout of the SRAM, which stays an empty cell in the GDS
# (the platform's GDS_ALLOW_EMPTY), so only the tile's layout is merged.
export ADDITIONAL_GDS  = $(TILE_VIEWS)/6_final.gds

export ASAP7_USE_VT   = LVT SLVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/vre_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/vre_tile_fast.lib

# The platform assigns this list after the design settings are read, so it
# is overridden here. DFFHQx4 has no scan twin, and flops stay LVT like the
# clock tree.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7* DFFL*_ASAP7* DFFASRHQN*_ASAP7* \
                                 DHL*_ASAP7* DLL*_ASAP7* \
                                 DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export TOP_COLUMNS         = 3
export TOP_CHANNEL         = 10
export TOP_UTILIZATION     = 55
export TOP_SOUTH_SHARE     = 0.40
export TOP_MARGIN          = 1.08
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/blockages.tcl

# The top's scan controls have their own port names
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT   = test_mode

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.08
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/guides.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export CTS_ARGS    = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                     -max_skew 20 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export TOP_SRAM_CLOCK_LEAD    = 50
# Tiles whose clock pin arrives more than this (ps) before the latest tile's
# get a buffer stage after global routing, about half a stage's delay
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/tile_clock_balance.tcl
export TOP_TILE_CLOCK_LEAST   = 10
export TOP_SRAM_CLOCK_REACH   = 40
# Flat hold of the routed top read up to 12 ps under the flow's own view
# (top run 12), on short paths through a full adder's SN output, so the
# flow repairs hold with that margin and more.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
