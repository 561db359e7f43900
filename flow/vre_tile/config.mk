# -----------------------------------------------------------------------------
# config.mk  Flow settings of the tile
# -----------------------------------------------------------------------------

FLOW_DIR   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(FLOW_DIR)/../common)
ROOT_DIR   := $(abspath $(FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = vre_tile
export DESIGN_NICKNAME = vre_tile
export OPENROAD_EXE    = $(PNR_EXE)

# -----------------------------------------------------------------------------
# Netlist, constraints and libraries
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/vre_tile/synth.v
export SDC_FILE            = $(ROOT_DIR)/constraints/vre_tile_func.sdc
export TILE_SDC            = $(SDC_FILE)

export ASAP7_USE_VT   = LVT SLVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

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

export TILE_UTILIZATION   = 68
export TILE_MARGIN        = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_in_en
export TEST_MODE_PORT     = scan_in_test
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.08
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = 8

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -max_skew 30 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0
