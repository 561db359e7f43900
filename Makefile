# -----------------------------------------------------------------------------
# Makefile  Tile and top from RTL to layout, stage by stage
# -----------------------------------------------------------------------------

NUM_CORES ?= 8
export NUM_CORES

include tools/tools.mk

ROOT  := $(abspath .)
BUILD := $(ROOT)/build
FLOW  := $(ROOT)/flow

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

TILE_RTL ?= $(call json_list,designs/vre_tile.json,files)
TOP_RTL  ?= $(call json_list,designs/vre_top.json,files)

.PHONY: all tile top model bench
all: gds-tile gds-top

# -----------------------------------------------------------------------------
# Stage digests
# -----------------------------------------------------------------------------

# A stage runs again only where the digest of its inputs differs from the one
# kept beside its saved database, or that database is missing. Digests chain,
# so a change reruns its own stage and every one after it. File dates are
# never read.
#
# $(call stage,LEVEL,STAGE,PREVIOUS,INPUTS,RESULT,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)
	@digest=$$( { cat $(BUILD)/$(1)/$(3).digest 2>/dev/null; sha256sum $(4); echo '$(TOOL_VERSIONS)'; } \
	           | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$(cat $(BUILD)/$(1)/$(2).digest 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2): running"; \
	  rm -f $(BUILD)/$(1)/$(2).digest; \
	  ( $(6) ) && echo $$digest > $(BUILD)/$(1)/$(2).digest; \
	fi
endef

# -----------------------------------------------------------------------------
# Layout flow
# -----------------------------------------------------------------------------

# $(call orfs,LEVEL) is the layout flow of one level, driven stage by stage
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# $(call write_def,LEVEL,DATABASE,DEF)
write_def = ODB_FILE=$(2) DEF_FILE=$(3) $(call layout_script,$(FLOW)/common/write_def.tcl) \
            > $(BUILD)/$(1)/$(notdir $(3)).log 2>&1

COMMON_FLOW := $(filter-out %/check_floorplan.tcl,$(wildcard $(FLOW)/common/*.tcl))

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

TILE_SDC   := constraints/vre_tile_func.sdc
TILE_FLOW  := $(FLOW)/vre_tile/config.mk $(wildcard $(FLOW)/vre_tile/*.tcl) $(COMMON_FLOW)
TILE_OUT   := $(call results,vre_tile)

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile views-tile
tile: views-tile

synth-tile:
	$(call stage,vre_tile,synth,,$(TILE_RTL) $(TILE_SDC) $(SYNTH_INPUTS),$(BUILD)/vre_tile/synth.v, \
	  $(call synthesize,vre_tile,$(BUILD)/vre_tile,$(TILE_SDC),$(TILE_RTL)))

floorplan-tile: synth-tile
	$(call stage,vre_tile,floorplan,synth,$(TILE_FLOW) $(TILE_SDC),$(TILE_OUT)/2_floorplan.odb, \
	  mkdir -p $(TILE_OUT) && \
	  cp $(BUILD)/vre_tile/synth.v $(TILE_OUT)/1_2_yosys.v && \
	  cp $(TILE_SDC) $(TILE_OUT)/1_2_yosys.sdc && \
	  $(call orfs,vre_tile) do-1_synth do-floorplan && \
	  $(call write_def,vre_tile,$(TILE_OUT)/2_floorplan.odb,$(BUILD)/vre_tile/floorplan.def))

place-tile: floorplan-tile
	$(call stage,vre_tile,place,floorplan,$(TILE_FLOW),$(TILE_OUT)/3_place.odb, \
	  $(call orfs,vre_tile) do-place && \
	  $(call write_def,vre_tile,$(TILE_OUT)/3_place.odb,$(BUILD)/vre_tile/placed.def))

cts-tile: place-tile
	$(call stage,vre_tile,cts,place,$(TILE_FLOW),$(TILE_OUT)/4_cts.odb, \
	  $(call orfs,vre_tile) do-cts && \
	  $(call write_def,vre_tile,$(TILE_OUT)/4_cts.odb,$(BUILD)/vre_tile/cts.def))

route-tile: cts-tile
	$(call stage,vre_tile,route,cts,$(TILE_FLOW),$(TILE_OUT)/5_route.odb, \
	  $(call orfs,vre_tile) do-route && \
	  $(call write_def,vre_tile,$(TILE_OUT)/5_route.odb,$(BUILD)/vre_tile/routed.def))

gds-tile: route-tile
	$(call stage,vre_tile,gds,route,$(TILE_FLOW),$(TILE_OUT)/6_final.gds, \
	  $(call orfs,vre_tile) do-finish do-gds && \
	  $(call write_def,vre_tile,$(TILE_OUT)/6_final.odb,$(BUILD)/vre_tile/final.def))

# Abstract and timing views for the top, one session a corner. With both
# corners loaded the fast view would take the slow clock-to-output. The
# views are written from constraints without the ports' driving cell, which
# would otherwise enter every arc of the model.
views-tile: gds-tile
	$(call stage,vre_tile,views,gds,$(TILE_FLOW),$(TILE_OUT)/vre_tile.lef, \
	  cp $(TILE_OUT)/6_final.odb $(TILE_OUT)/6_views.odb && \
	  cp $(TILE_OUT)/6_final.spef $(TILE_OUT)/6_views.spef && \
	  grep -v set_driving_cell $(TILE_OUT)/6_final.sdc > $(TILE_OUT)/6_views.sdc && \
	  $(call orfs,vre_tile) ABSTRACT_SOURCE=6_views CORNERS=slow do-generate_abstract && \
	  $(call orfs,vre_tile) ABSTRACT_SOURCE=6_views CORNERS=fast do-generate_abstract && \
	  VIEW_DIR=$(TILE_OUT) VIEW_NAME=vre_tile $(call layout_script,$(FLOW)/common/typical_view.tcl) \
	    > $(BUILD)/vre_tile/typical_view.log 2>&1)

$(addprefix $(TILE_OUT)/vre_tile,.lef _slow.lib _fast.lib _typical.lib): | views-tile

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# The top takes the tile as a hardened block, by its abstract and its timing
# views, one Liberty file a corner.
TILE_VIEWS ?= $(call results,vre_tile)
TILE_LIBS  := $(TILE_VIEWS)/vre_tile_slow.lib $(TILE_VIEWS)/vre_tile_fast.lib
TILE_LEF   := $(TILE_VIEWS)/vre_tile.lef
SRAM_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

TOP_SDC       := constraints/vre_top_func.sdc
TOP_SYNTH_RTL := $(filter-out rtl/vre_tile.sv rtl/vre_tile_%.sv,$(TOP_RTL))
TOP_OUT       := $(call results,vre_top)

# Each stage digests the scripts that it runs first, so that a change to a
# late stage's script reruns that stage and those after it, never placement.
TOP_CTS_FLOW   := $(addprefix $(FLOW)/vre_top/,clock.tcl post_cts.tcl sram_clock.tcl scan_reorder.tcl)
TOP_ROUTE_FLOW := $(FLOW)/vre_top/config.mk $(FLOW)/vre_top/tile_clock_balance.tcl
TOP_FINAL_FLOW := $(FLOW)/vre_top/final_report.tcl
TOP_ECO_FLOW   := $(addprefix $(FLOW)/vre_top/,eco_select.tcl eco_apply.tcl) signoff/checks/timing_session.tcl
TOP_FLOW       := $(FLOW)/vre_top/config.mk $(COMMON_FLOW) \
                  $(filter-out $(TOP_CTS_FLOW) $(TOP_ROUTE_FLOW) $(TOP_FINAL_FLOW) $(TOP_ECO_FLOW),$(wildcard $(FLOW)/vre_top/*.tcl))

orfs_top = $(TOP_LAYOUT_ENV) $(call orfs,vre_top) TILE_VIEWS=$(TILE_VIEWS)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top gds-top early-top
top: gds-top

# The tile is no part of the top's synthesis. Its slow Liberty view stands
# for it, and the SRAM's view comes last.
synth-top: | $(TILE_LIBS)
	$(call stage,vre_top,synth,,$(TOP_SYNTH_RTL) $(TOP_SDC) $(SYNTH_INPUTS) $(TILE_VIEWS)/vre_tile_slow.lib,$(BUILD)/vre_top/synth.v, \
	  MACRO_LIBS="$(TILE_VIEWS)/vre_tile_slow.lib $(SRAM_LIB)" \
	  $(call synthesize,vre_top,$(BUILD)/vre_top,$(TOP_SDC),$(TOP_SYNTH_RTL)))

floorplan-top: synth-top | $(TILE_LEF) $(TILE_LIBS)
	$(call stage,vre_top,floorplan,synth,$(TOP_FLOW) $(TOP_LAYOUT_HOOKS) $(TOP_SDC) $(TILE_LEF) $(TILE_LIBS),$(TOP_OUT)/2_floorplan.odb, \
	  mkdir -p $(TOP_OUT) && \
	  cp $(BUILD)/vre_top/synth.v $(TOP_OUT)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_OUT)/1_2_yosys.sdc && \
	  $(orfs_top) do-1_synth do-floorplan && \
	  $(call write_def,vre_top,$(TOP_OUT)/2_floorplan.odb,$(BUILD)/vre_top/floorplan.def))

place-top: floorplan-top
	$(call stage,vre_top,place,floorplan,$(TOP_FLOW),$(TOP_OUT)/3_place.odb, \
	  $(orfs_top) do-place && \
	  $(call write_def,vre_top,$(TOP_OUT)/3_place.odb,$(BUILD)/vre_top/placed.def))

cts-top: place-top
	$(call stage,vre_top,cts,place,$(TOP_CTS_FLOW),$(TOP_OUT)/4_cts.odb, \
	  $(orfs_top) do-cts && \
	  $(call write_def,vre_top,$(TOP_OUT)/4_cts.odb,$(BUILD)/vre_top/cts.def))

# Global routing is a stage of its own, so that congestion and slack are
# judged before the detailed router starts.
grt-top: cts-top
	$(call stage,vre_top,grt,cts,$(TOP_ROUTE_FLOW),$(TOP_OUT)/5_1_grt.odb, \
	  $(orfs_top) do-5_1_grt)

route-top: grt-top
	$(call stage,vre_top,route,grt,$(TOP_ROUTE_FLOW),$(TOP_OUT)/5_route.odb, \
	  $(orfs_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call write_def,vre_top,$(TOP_OUT)/5_route.odb,$(BUILD)/vre_top/routed.def))

gds-top: route-top
	$(call stage,vre_top,gds,route,$(TOP_FINAL_FLOW),$(TOP_OUT)/6_final.gds, \
	  $(orfs_top) do-finish do-gds && \
	  $(call write_def,vre_top,$(TOP_OUT)/6_final.odb,$(BUILD)/vre_top/final.def))

# -----------------------------------------------------------------------------
# ECO on the routed top
# -----------------------------------------------------------------------------

# Flat timing, with every tile's netlist and parasitics, counts delays that
# the top's own session leaves out. The ECO stage chooses threshold swaps in
# flat sessions, one corner each: setup at the slow corner, hold at the fast
# one with the setup swaps in, then both again with every swap. It gives the
# filled database the swaps, and the flow's final report and GDS merge run
# again on it as the flow variant eco. The swapped twins share footprint and
# pins, so the routing stands. The variant's logs start as copies of the
# routed run's, so that the flow gate reads every stage.
TOP_ECO      := $(BUILD)/vre_top/results/asap7/vre_top/eco
TOP_ECO_LOGS := $(BUILD)/vre_top/logs/asap7/vre_top/eco
ECO_SETUP_PS ?= 5
ECO_HOLD_PS  ?= 2

# $(call eco_session,CORNER,LIBS,STEP,SWAPS_IN,SWAPS_OUT)
eco_session = $(call session,vre_top,$(1),$(2) $(SRAM_LIB),$(TOP_OUT)/6_final.v,$(TOP_OUT)/6_final.spef,$(TOP_SDC),$(TOP_BLOCKS)) \
              ROOT_DIR=$(ROOT) ECO_STEP=$(3) ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_HOLD_PS=$(ECO_HOLD_PS) \
              ECO_SWAPS_IN=$(4) ECO_SWAPS_OUT=$(5) $(call layout_script,$(FLOW)/vre_top/eco_select.tcl) \
              > $(TOP_ECO)/eco_$(3)_$(1).log 2>&1 || { grep '^ECO\|rror' $(TOP_ECO)/eco_$(3)_$(1).log; exit 1; }

.PHONY: eco-top
eco-top: gds-top
	$(call stage,vre_top,eco,gds,$(TOP_ECO_FLOW),$(TOP_ECO)/6_final.gds, \
	  rm -rf $(TOP_ECO) $(TOP_ECO_LOGS) && mkdir -p $(TOP_ECO) $(TOP_ECO_LOGS) && \
	  cp $(call flow_logs,vre_top)/*.json $(TOP_ECO_LOGS)/ && rm -f $(TOP_ECO_LOGS)/6_report.json && \
	  $(call eco_session,slow,$(SLOW_LIBS),setup,,$(TOP_ECO)/swaps_setup.txt) && \
	  $(call eco_session,fast,$(FAST_LIBS),hold,$(TOP_ECO)/swaps_setup.txt,$(TOP_ECO)/swaps_hold.txt) && \
	  $(call eco_session,slow,$(SLOW_LIBS),verify,$(TOP_ECO)/swaps_hold.txt,$(TOP_ECO)/swaps.txt) && \
	  $(call eco_session,fast,$(FAST_LIBS),verify,$(TOP_ECO)/swaps.txt,$(TOP_ECO)/swaps_checked.txt) && \
	  cmp $(TOP_ECO)/swaps.txt $(TOP_ECO)/swaps_checked.txt && \
	  grep -h '^ECO' $(TOP_ECO)/eco_*.log && \
	  ECO_DB_IN=$(TOP_OUT)/6_1_fill.odb ECO_DB_OUT=$(TOP_ECO)/6_1_fill.odb ECO_SWAPS=$(TOP_ECO)/swaps.txt \
	    $(call layout_script,$(FLOW)/vre_top/eco_apply.tcl) > $(TOP_ECO)/eco_apply.log 2>&1 && \
	  tail -1 $(TOP_ECO)/eco_apply.log && \
	  cp $(TOP_OUT)/6_1_fill.sdc $(TOP_OUT)/6_final.sdc $(TOP_ECO)/ && \
	  $(orfs_top) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(call write_def,vre_top,$(TOP_ECO)/6_final.odb,$(BUILD)/vre_top/eco.def))

# Sign-off's feed points at the bump sites that the top's die holds
BUMPS_TOP = python3 $(FLOW)/vre_top/bump_sources.py $(BUILD)/vre_top/floorplan.def signoff/vre_top.toml

.PHONY: bumps-top check-bumps-top
bumps-top: floorplan-top
	$(BUMPS_TOP) --write

check-bumps-top: floorplan-top
	$(BUMPS_TOP) --check

# Constraints and taps of the placed top, judged before routing
early-top: place-top
	signoff run signoff/vre_top.toml -D tile_views=$(TILE_VIEWS) \
	  --early $(BUILD)/vre_top/placed.def --out $(BUILD)/signoff/vre_top.early

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: check-floorplan-tile check-floorplan-top early-tile
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
              asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)

# $(call check_floorplan,LEVEL) holds the placed level to its floorplan and scan targets
check_floorplan = tclsh $(FLOW)/common/check_floorplan.tcl $(1) $(FLOW)/$(1)/config.mk \
                  $(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/placed.def $(KIT_LEFS)

check-floorplan-tile: place-tile
	$(call check_floorplan,vre_tile)

check-floorplan-top: place-top
	$(call check_floorplan,vre_top) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_VIEWS)/vre_tile.lef

early-tile: place-tile
	signoff run signoff/vre_tile.toml --early $(BUILD)/vre_tile/placed.def --out $(BUILD)/vre_tile/signoff_early

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: cases check-model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-model:
	$(PYTHON) -m unittest discover -s model -q
	$(PYTHON) model/make_cases.py --check --out tests/cases

# -----------------------------------------------------------------------------
# Function sign-off: design, testbench and mutants
# -----------------------------------------------------------------------------

.PHONY: function-tile function-top
function-tile:
	signoff run signoff/vre_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/vre_tile.function

function-top:
	signoff run signoff/vre_top.toml -D tile_views=$(TILE_VIEWS) \
	  --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/vre_top.function

# -----------------------------------------------------------------------------
# Flow gates
# -----------------------------------------------------------------------------

# The stage each level has reached so far: CI takes the flow that far
CI_TILE_STAGE ?= final
CI_TOP_STAGE  ?= eco

# The ECO's variant holds the logs of every stage, its final report its own
flow_logs = $(BUILD)/$(1)/logs/asap7/$(1)/$(if $(filter eco,$(2)),eco,base)
flow_gate = $(PYTHON) signoff/checks/flow_gate.py $(1) $(call flow_logs,$(1),$(2)) signoff/pending \
            --stage $(if $(filter eco,$(2)),final,$(2))

stage_target_final = gds
stage_target_eco   = eco
stage_target_route = route
stage_target_grt   = grt
stage_target_cts   = cts
stage_target_place = place

.PHONY: flow-tile flow-top
flow-tile:
	$(MAKE) --no-print-directory $(stage_target_$(CI_TILE_STAGE))-tile views-tile
	$(call flow_gate,vre_tile,$(CI_TILE_STAGE))

flow-top: flow-tile
	$(MAKE) --no-print-directory $(stage_target_$(CI_TOP_STAGE))-top
	$(call flow_gate,vre_top,$(CI_TOP_STAGE))
	$(MAKE) --no-print-directory check-bumps-top

# -----------------------------------------------------------------------------
# Layout pictures for runs/
# -----------------------------------------------------------------------------

PICTURE_LEFS = $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_VIEWS)/vre_tile.lef)

# $(call picture,DEF,PNG,PIXELS_PER_UM,EXTRA) draws the blocks, the regions and
# the logic density of a layout, with no wiring, so that the channels show
picture = python3 $(FLOW)/common/layout_map.py $(1) $(2) $(PICTURE_LEFS) --scale $(3) $(4)

.PHONY: picture-tile picture-top congestion-top
picture-tile:
	$(call picture,$(BUILD)/vre_tile/final.def,runs/vre_tile.png,4,)

picture-top:
	$(call picture,$(BUILD)/vre_top/$(PICTURE_TOP_DEF),runs/vre_top.png,1.5,--inner vre_tile=$(BUILD)/vre_tile/final.def)

# Overflow of the top's global route after its last repair, over the strip
congestion-top:
	$(call picture,$(BUILD)/vre_top/routed.def,runs/vre_top_congestion.png,3, \
	  --height 190 --congestion $(BUILD)/vre_top/reports/asap7/vre_top/base/congestion.rpt)

PICTURE_TOP_DEF ?= eco.def

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Everything that a landing must pass, in the order that fails soonest. Each
# level's synthesized netlist and the last netlist of its flow (the tile's
# final, the top's ECO stage) are proved equal to the RTL.
.PHONY: check
check: check-model function-tile function-top flow-tile check-floorplan-tile early-tile equiv-tile \
       flow-top check-floorplan-top early-top equiv-top
	@echo "check: every step passed"

include signoff/checks.mk
include flow/handoff.mk

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(BUILD)/vre_tile

clean-top:
	rm -rf $(BUILD)/vre_top

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------

# One release from one checkout: make signoff with the sign-off command's
# release bars at both levels (--release: no item may be open, and the
# figures are compared with those recorded in runs/signoff.csv, which a
# release run does not write), then make handoff, then the list of
# the views written with their sizes and SHA-256 sums. Every step runs even
# where one before it failed, and the target fails at the end if any did.
RELEASE := $(BUILD)/release

.PHONY: release
release:
	@mkdir -p $(RELEASE); status=0; \
	git rev-parse HEAD > $(RELEASE)/commit.txt; \
	git status --porcelain > $(RELEASE)/tree_status.txt; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	( cd $(HANDOFF) && for level in $(HANDOFF_LEVELS); do \
	    for view in $$level/*; do \
	      printf '%s %12d %s\n' "$$(sha256sum $$view | cut -c1-64)" "$$(stat -c %s $$view)" "$$view"; \
	    done; \
	  done ) > $(RELEASE)/views.txt || status=1; \
	echo "release: commit $$(cat $(RELEASE)/commit.txt), $$(wc -l < $(RELEASE)/views.txt) views listed in $(RELEASE)/views.txt"; \
	exit $$status
