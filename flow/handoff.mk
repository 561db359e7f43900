# -----------------------------------------------------------------------------
# handoff.mk  Views of both levels for chip integration
# -----------------------------------------------------------------------------

# The views are written from the routed databases where the flow leaves them,
# and no flow stage runs. The tile comes from the views folder that the top
# merged and timed, the top from its ECO variant, as sign-off reads both.
HANDOFF        := $(BUILD)/handoff
HANDOFF_DIR    := $(FLOW)/handoff
HANDOFF_LOGS   := $(HANDOFF)/logs
HANDOFF_LEVELS := vre_tile vre_top

handoff_source_vre_tile := $(TILE_VIEWS)
handoff_source_vre_top  := $(TOP_ECO)

# Target that leaves each level's final database
handoff_stage_vre_tile := gds-tile
handoff_stage_vre_top  := eco-top

# Kit corner of each view
corner_kit_slow    := SS
corner_kit_typical := TT
corner_kit_fast    := FF

# $(call handoff_libs,LEVEL,CORNER) lists the timing views that the level's
# cells need at one corner. The top takes the tile's own views, and the
# SRAM's one view at every corner.
handoff_libs = $(call kit_libs,$(corner_kit_$(2))) \
               $(if $(filter vre_top,$(1)),$(HANDOFF)/vre_tile/vre_tile_$(2).lib $(SRAM_LIB))

# The top's supply layer carries the straps alone, so its abstract keeps them
# as the pins and leaves the layer open.
handoff_lef_env_vre_top := VIEW_SUPPLY_LAYER=M9

handoff_notes_vre_tile :=
handoff_notes_vre_top  := --empty fakeram_256x128 --bumps signoff/vre_top.toml \
                          --note "The top takes the tile views of the same corner, and the one (typical) view of the SRAM."

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

HANDOFF_SOURCES := 6_final.gds 6_final.odb 6_final.v 6_final.spef 6_final.sdc

# $(call handoff_liberty,LEVEL,CORNER) writes one corner's timing view in a
# session of its own
handoff_liberty = VIEW_LIBS="$(call handoff_libs,$(1),$(2))" VIEW_DB=$(handoff_source_$(1))/6_final.odb \
                  VIEW_SDC=$(HANDOFF_LOGS)/$(1)/views.sdc VIEW_SPEF=$(handoff_source_$(1))/6_final.spef \
                  VIEW_LIBRARY=$(1)_$(2) VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib \
                  $(call layout_script,$(HANDOFF_DIR)/write_liberty.tcl) > $(HANDOFF_LOGS)/$(1)/liberty_$(2).log 2>&1 \
                  || { tail -n 20 $(HANDOFF_LOGS)/$(1)/liberty_$(2).log; exit 1; }

# The kit's extraction rules hold one RC set for every corner, so each
# corner's SPEF is the flow's one extraction under that corner's name.
define handoff_views
@for file in $(HANDOFF_SOURCES); do \
  if [ ! -f $(handoff_source_$(1))/$$file ]; then \
    echo "handoff: $(handoff_source_$(1))/$$file is missing, so the views of $(1) cannot be written."; \
    echo "handoff: make $(handoff_stage_$(1)) builds it."; \
    exit 1; \
  fi; \
done
@echo "$(1) handoff: writing views"
@rm -rf $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)
@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)
cp $(handoff_source_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(handoff_source_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
for corner in slow typical fast; do cp $(handoff_source_$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; done
for mode in func shift; do cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc; done
VIEW_DB=$(handoff_source_$(1))/6_final.odb VIEW_LEF=$(HANDOFF)/$(1)/$(1).lef $(handoff_lef_env_$(1)) \
  $(call layout_script,$(HANDOFF_DIR)/write_lef.tcl) > $(HANDOFF_LOGS)/$(1)/lef.log 2>&1 \
  || { tail -n 20 $(HANDOFF_LOGS)/$(1)/lef.log; exit 1; }
grep -v set_driving_cell $(handoff_source_$(1))/6_final.sdc > $(HANDOFF_LOGS)/$(1)/views.sdc
$(call handoff_liberty,$(1),slow)
$(call handoff_liberty,$(1),typical)
$(call handoff_liberty,$(1),fast)
python3 $(HANDOFF_DIR)/notes.py $(1) $(HANDOFF)/$(1)/$(1).lef $(patsubst $(ROOT)/%,%,$(handoff_source_$(1))) \
  $(HANDOFF)/$(1)/notes.txt $(handoff_notes_$(1))
endef

.PHONY: handoff-views-vre_tile handoff-views-vre_top
handoff-views-vre_tile:
	$(call handoff_views,vre_tile)

handoff-views-vre_top: handoff-views-vre_tile
	$(call handoff_views,vre_top)

# -----------------------------------------------------------------------------
# Read-back checks
# -----------------------------------------------------------------------------

HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_VIEWS  := gds lef lib_slow lib_typical lib_fast netlist spef_slow spef_typical spef_fast sdc_func sdc_shift
HANDOFF_TESTS  := $(foreach level,$(HANDOFF_LEVELS),$(addprefix handoff-check-$(level)-,$(HANDOFF_VIEWS)))

# The top's netlist links to the tile's hand-off abstract and views
handoff_lefs = $(KIT_LEFS) $(if $(filter vre_top,$(1)),$(SRAM_LEF) $(HANDOFF)/vre_tile/vre_tile.lef)

handoff_signal_vre_tile := M5
handoff_signal_vre_top  := M5
handoff_supply_vre_tile := M6
handoff_supply_vre_top  := M9
handoff_async_vre_tile  :=
handoff_async_vre_top   := rst_n lite_rst_n
handoff_empty_vre_tile  :=
handoff_empty_vre_top   := -rd empty=fakeram_256x128

handoff_gds = klayout -b -r $(HANDOFF_DIR)/check_gds.py -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd top=$(1) $(handoff_empty_$(1))

# $(call handoff_block,LEVEL,CORNER,NAME) loads the level's abstract and one
# corner's timing view into a socket that holds the level once
handoff_block = CHECK_LEVEL=$(1) CHECK_NAME=$(3) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
                CHECK_SOCKET=$(HANDOFF_CHECKS)/$(1)/socket_$(3).v \
                CHECK_LEFS="$(firstword $(KIT_LEFS)) $(HANDOFF)/$(1)/$(1).lef" CHECK_LIBS=$(HANDOFF)/$(1)/$(1)_$(2).lib \
                CHECK_SIGNAL_LAYER=$(handoff_signal_$(1)) CHECK_SUPPLY_LAYER=$(handoff_supply_$(1)) \
                $(call layout_script,$(HANDOFF_DIR)/check_block.tcl)

handoff_netlist = CHECK_LEVEL=$(1) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_LEFS="$(call handoff_lefs,$(1))" \
                  CHECK_LIBS="$(call handoff_libs,$(1),slow)" $(call layout_script,$(HANDOFF_DIR)/check_netlist.tcl)

handoff_spef = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
               CHECK_LIBS="$(call handoff_libs,$(1),$(2))" CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
               $(call layout_script,$(HANDOFF_DIR)/check_spef.tcl)

handoff_sdc = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=slow CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
              CHECK_LIBS="$(call handoff_libs,$(1),slow)" CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef \
              CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc CHECK_ASYNC_INPUTS="$(handoff_async_$(1))" \
              CHECK_REPORT=$(HANDOFF_CHECKS)/$(1)/inputs_$(2).rpt \
              $(call layout_script,$(HANDOFF_DIR)/check_sdc.tcl)

.PHONY: $(HANDOFF_TESTS)
$(HANDOFF_TESTS): CHECKS := $(HANDOFF_CHECKS)
$(HANDOFF_TESTS): NUM_CORES = $(CHECK_THREADS)

$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-check-$(level)-gds: ; \
  $$(call record,$(level),handoff_gds,$$(call handoff_gds,$(level)))))

$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-check-$(level)-lef: ; \
  $$(call record,$(level),handoff_lef,$$(call handoff_block,$(level),slow,lef))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow typical fast,$(eval handoff-check-$(level)-lib_$(corner): ; \
  $$(call record,$(level),handoff_lib_$(corner),$$(call handoff_block,$(level),$(corner),lib_$(corner))))))

$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-check-$(level)-netlist: ; \
  $$(call record,$(level),handoff_netlist,$$(call handoff_netlist,$(level)))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow typical fast,$(eval handoff-check-$(level)-spef_$(corner): ; \
  $$(call record,$(level),handoff_spef_$(corner),$$(call handoff_spef,$(level),$(corner))))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(eval handoff-check-$(level)-sdc_$(mode): ; \
  $$(call record,$(level),handoff_sdc_$(mode),$$(call handoff_sdc,$(level),$(mode))))))

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Views first, then every read-back check, each run even where one before it
# failed. The target fails if a view cannot be written or any check fails.
.PHONY: handoff
handoff: CHECKS := $(HANDOFF_CHECKS)
handoff: NUM_CORES = $(CHECK_THREADS)
handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views-vre_top
	@rm -rf $(HANDOFF_CHECKS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(HANDOFF_TESTS); \
	  $(call summarize,$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level):handoff_,$(HANDOFF_VIEWS))))
