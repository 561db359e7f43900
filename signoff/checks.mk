# -----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# -----------------------------------------------------------------------------

CHECKS        := $(BUILD)/checks
CHECK_DIR     := $(ROOT)/signoff/checks
CHECK_THREADS ?= 4

include tools/equiv.mk

# Limits of the specification
CLOCK_LATENCY_PS ?= 650
CLOCK_SKEW_PS    ?= 120
FLAT_SLACK_PS    ?= 0
HOLD_AREA_PCT    ?= 7
SLVT_SHARE_PCT   ?= 32

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

KIT_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_LEF      := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SRAM_MODEL    := $(ROOT)/rtl/models/fakeram_256x128.v

# $(call kit_libs,CORNER) lists the cells' Liberty of every threshold
kit_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
             AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
             SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)

# The cells' simulation models are written afresh for every run that needs
# them, outside the repository.
CELL_MODELS := $(CHECKS)/cells.v

.PHONY: cell-models
cell-models:
	@mkdir -p $(CHECKS)
	@python3 $(CHECK_DIR)/cell_models.py $(CELL_MODELS) $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) \
	  --flavour L --flavour SL --flavour R

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# $(call record,LEVEL,NAME,COMMAND) runs one check, keeps its log and its
# result lines. A check that ends badly or prints no result fails.
define record
@mkdir -p $(CHECKS)/$(1); \
rm -f $(CHECKS)/$(1)/$(2).result; \
echo "$(1) $(2): running"; \
( $(3) ) > $(CHECKS)/$(1)/$(2).log 2>&1; \
status=$$?; \
sed -n 's/^CHECK \([^ ]*\) /CHECK $(1).\1 /p' $(CHECKS)/$(1)/$(2).log > $(CHECKS)/$(1)/$(2).result; \
if [ $$status -ne 0 ] && ! grep -q ' FAIL$$' $(CHECKS)/$(1)/$(2).result; then \
  echo "CHECK $(1).$(2) exit_$$status 0 FAIL" >> $(CHECKS)/$(1)/$(2).result; \
fi; \
if [ ! -s $(CHECKS)/$(1)/$(2).result ]; then \
  echo "CHECK $(1).$(2) no_result - FAIL" > $(CHECKS)/$(1)/$(2).result; \
fi; \
if grep -q ' FAIL$$' $(CHECKS)/$(1)/$(2).result; then status=1; fi; \
cat $(CHECKS)/$(1)/$(2).result; \
exit $$status
endef

# $(call summarize,LEVEL:NAME ...) writes results.txt from every expected
# result, and counts one that is missing as failed
define summarize
mkdir -p $(CHECKS); \
rm -f $(CHECKS)/results.txt; \
for entry in $(1); do \
  result=$(CHECKS)/$${entry%%:*}/$${entry#*:}.result; \
  if [ -s $$result ]; then cat $$result; else echo "CHECK $${entry%%:*}.$${entry#*:} not_run - FAIL"; fi; \
done > $(CHECKS)/results.txt; \
echo "Results in $(CHECKS)/results.txt:"; \
cat $(CHECKS)/results.txt; \
! grep -q ' FAIL$$' $(CHECKS)/results.txt
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

.PHONY: equiv-tile equiv-tile-synth equiv-tile-final equiv-top equiv-top-synth equiv-top-final

# $(call tile_equivalence,NAME,NETLIST) and $(call top_equivalence,NAME,NETLIST)
tile_equivalence = $(call equivalence,$(1),vre_tile,$(CHECKS)/vre_tile/equiv_$(1),$(2),$(TILE_RTL),$(SLOW_LIBS),, \
                     scan_out_data,scan_in_en scan_in_test,$(BUILD)/vre_tile/stages,clk)

# The tiles stand as boxes at the top, compared at their pins, since each
# is proved at its own level.
top_equivalence = $(call equivalence,$(1),vre_top,$(CHECKS)/vre_top/equiv_$(1),$(2),$(TOP_SYNTH_RTL), \
                    $(SLOW_LIBS) $(TILE_VIEWS)/vre_tile_slow.lib $(SRAM_LIB),vre_tile fakeram_256x128, \
                    scan_out,scan_en test_mode,$(BUILD)/vre_top/stages,clk)

equiv-tile: equiv-tile-synth equiv-tile-final

equiv-tile-synth:
	$(call record,vre_tile,equiv_synth,$(call tile_equivalence,synth,$(BUILD)/vre_tile/synth.v))

equiv-tile-final:
	$(call record,vre_tile,equiv_final,$(call tile_equivalence,final,$(TILE_NETLIST)))

equiv-top: equiv-top-synth equiv-top-final

equiv-top-synth:
	$(call record,vre_top,equiv_synth,$(call top_equivalence,synth,$(BUILD)/vre_top/synth.v))

equiv-top-final:
	$(call record,vre_top,equiv_final,$(call top_equivalence,final,$(TOP_NETLIST)))

# -----------------------------------------------------------------------------
# Timing sessions on the final layouts
# -----------------------------------------------------------------------------

# $(call session,TOP,CORNER,LIBS,NETLIST,SPEF,SDC,BLOCKS) is the environment
# of one session. BLOCKS names each hardened block's module, netlist and SPEF.
session = CHECK_TOP=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(3)" CHECK_NETLIST=$(4) CHECK_SPEF=$(5) \
          CHECK_SDC=$(6) CHECK_BLOCKS="$(7)" CHECK_MODE=func

TILE_NETLIST = $(TILE_OUT)/6_final.v
TILE_SPEF    = $(TILE_OUT)/6_final.spef
TOP_NETLIST  = $(TOP_ECO)/6_final.v
TOP_SPEF     = $(TOP_ECO)/6_final.spef
TOP_BLOCKS   = vre_tile $(TILE_VIEWS)/6_final.v $(TILE_VIEWS)/6_final.spef

.PHONY: check-clocks-tile check-clocks-top check-flat-top

# The clock check runs at every corner, each in a session of its own, and
# each is held to the same limits. The slow corner's results keep the plain
# record name.
CLOCK_CORNERS := slow typical fast
KIT_CORNER_slow    := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast    := FF
clock_record = clocks$(if $(filter-out slow,$(1)),_$(1))

# $(call clock_check,LEVEL,CORNER,EXTRA_LIBS,NETLIST,SPEF,SDC,BLOCKS)
clock_check = $(call session,$(1),$(2),$(call kit_libs,$(KIT_CORNER_$(2))) $(3),$(4),$(5),$(6),$(7)) CHECK_CLOCK_PORT=clk \
              CHECK_LATENCY_PS=$(CLOCK_LATENCY_PS) CHECK_SKEW_PS=$(CLOCK_SKEW_PS) \
              CHECK_REPORT=$(CHECKS)/$(1)/$(call clock_record,$(2)).rpt \
              $(call layout_script,$(CHECK_DIR)/clock_latency.tcl)

.PHONY: $(foreach corner,$(CLOCK_CORNERS),check-clocks-tile-$(corner) check-clocks-top-$(corner))
check-clocks-tile: $(addprefix check-clocks-tile-,$(CLOCK_CORNERS))
check-clocks-top: $(addprefix check-clocks-top-,$(CLOCK_CORNERS))

$(addprefix check-clocks-tile-,$(CLOCK_CORNERS)): check-clocks-tile-%:
	$(call record,vre_tile,$(call clock_record,$*),$(call clock_check,vre_tile,$*,,$(TILE_NETLIST),$(TILE_SPEF),$(TILE_SDC)))

$(addprefix check-clocks-top-,$(CLOCK_CORNERS)): check-clocks-top-%:
	$(call record,vre_top,$(call clock_record,$*),$(call clock_check,vre_top,$*,$(SRAM_LIB),$(TOP_NETLIST),$(TOP_SPEF),$(TOP_SDC),$(TOP_BLOCKS)))

# Flat timing reads the top with each tile's own netlist and SPEF, setup and
# hold at the slow and at the fast corner, in func and in shift mode, one
# corner and mode to a session. The scan chains pass from tile to tile and
# into the strip, so shift hold across a tile edge is a flat path that the
# top's own timing, on the tile's Liberty, does not see. The FLAT_* settings
# may name another level for a dry run.
FLAT_LEVEL     ?= vre_top
FLAT_NETLIST   ?= $(TOP_NETLIST)
FLAT_SPEF      ?= $(TOP_SPEF)
FLAT_SDC_func  ?= $(TOP_SDC)
FLAT_SDC_shift ?= constraints/vre_top_shift.sdc
FLAT_BLOCKS    ?= $(TOP_BLOCKS)
FLAT_LIBS_slow := $(SLOW_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS)
FLAT_SESSIONS  := slow_func fast_func slow_shift fast_shift

# $(call flat_check,CORNER,MODE)
flat_check = $(call session,$(FLAT_LEVEL),$(1),$(FLAT_LIBS_$(1)) $(SRAM_LIB),$(FLAT_NETLIST),$(FLAT_SPEF),$(FLAT_SDC_$(2)),$(FLAT_BLOCKS)) \
             CHECK_MODE=$(2) CHECK_SIDE=both CHECK_SLACK_PS=$(FLAT_SLACK_PS) \
             CHECK_REPORT=$(CHECKS)/$(FLAT_LEVEL)/flat_$(1)_$(2).rpt \
             $(call layout_script,$(CHECK_DIR)/flat_timing.tcl)

.PHONY: $(addprefix check-flat-top-,$(FLAT_SESSIONS))
check-flat-top: $(addprefix check-flat-top-,$(FLAT_SESSIONS))

$(addprefix check-flat-top-,$(FLAT_SESSIONS)): check-flat-top-%:
	$(call record,$(FLAT_LEVEL),flat_$*,$(call flat_check,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))))

# -----------------------------------------------------------------------------
# Cell mix of the final layouts
# -----------------------------------------------------------------------------

.PHONY: check-cells-tile check-cells-top

# $(call cell_check,LEVEL,DEF,LEFS)
cell_check = python3 $(CHECK_DIR)/cell_mix.py $(2) $(3) --hold-limit-pct $(HOLD_AREA_PCT) \
             --slvt-limit-pct $(SLVT_SHARE_PCT) --report $(CHECKS)/$(1)/cells.rpt

check-cells-tile:
	$(call record,vre_tile,cells,$(call cell_check,vre_tile,$(BUILD)/vre_tile/final.def,$(KIT_LEFS)))

check-cells-top:
	$(call record,vre_top,cells,$(call cell_check,vre_top,$(BUILD)/vre_top/eco.def,$(KIT_LEFS) $(TILE_LEF) $(SRAM_LEF)))

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

.PHONY: check-scan-tile check-scan-top

# $(call scan_check,LEVEL,CHAINS,NETLISTS,PORTS,MODELS)
define scan_check
python3 $(CHECK_DIR)/scan_shift.py prepare --out $(CHECKS)/$(1)/scan --chains $(2) --top $(1) \
  $(addprefix --netlist ,$(3)) $(addprefix --liberty ,$(SLOW_LIBS) $(SRAM_LIB)) $(4) || exit 1; \
$(call simulate,scan_shift_tb,$(CHECKS)/$(1)/scan/shift.log,$(CHECKS)/$(1)/scan/scan_shift_tb.sv $(5) $(3)); \
grep -E '^(CHAIN|MISMATCH)' $(CHECKS)/$(1)/scan/shift.log; \
python3 $(CHECK_DIR)/scan_shift.py judge --out $(CHECKS)/$(1)/scan --chains $(2) --log $(CHECKS)/$(1)/scan/shift.log
endef

TILE_SCAN_PORTS = --scan-in scan_in_data --scan-out scan_out_data --enable scan_in_en --test scan_in_test
TOP_SCAN_PORTS  = --scan-in scan_in --scan-out scan_out --enable scan_en --test test_mode \
                  --block vre_tile:scan_in_data:scan_out_data
TOP_SCAN_NETLISTS = $(TOP_NETLIST) $(TILE_VIEWS)/6_final.v
TOP_SCAN_MODELS   = $(CELL_MODELS) $(SRAM_MODEL)

check-scan-tile: cell-models
	$(call record,vre_tile,scan,$(call scan_check,vre_tile,8,$(TILE_NETLIST),$(TILE_SCAN_PORTS),$(CELL_MODELS)))

# The top's 24 column chains run north through each column's tiles and back,
# and its own 8 stay in the strip.
check-scan-top: cell-models
	$(call record,vre_top,scan,$(call scan_check,vre_top,32,$(TOP_SCAN_NETLISTS),$(TOP_SCAN_PORTS),$(TOP_SCAN_MODELS)))

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

.PHONY: check-xreset check-xreset-tile

# The clock gate is a kit cell, so the RTL needs the cell models too
XRESET_TOP  = $(CHECK_DIR)/xreset_top.sv $(SRAM_MODEL) $(CELL_MODELS) $(TOP_RTL)
XRESET_TILE = $(CHECK_DIR)/xreset_tile.sv $(TILE_RTL)

check-xreset: cell-models
	$(call record,vre_top,xreset,$(call simulate,xreset_top,$(CHECKS)/vre_top/xreset_sim.log,$(XRESET_TOP)); \
	  status=$$?; cat $(CHECKS)/vre_top/xreset_sim.log; exit $$status)

check-xreset-tile:
	$(call record,vre_tile,xreset,$(call simulate,xreset_tile,$(CHECKS)/vre_tile/xreset_sim.log,$(XRESET_TILE)); \
	  status=$$?; cat $(CHECKS)/vre_tile/xreset_sim.log; exit $$status)

# -----------------------------------------------------------------------------
# One sample per cycle while the brick is resident
# -----------------------------------------------------------------------------

# The issue-slot testbench wraps the sign-off testbench and watches every
# tile's issue slots. It runs every run of the sign-off testbench, and its
# workload run counts the slots whose ray was active with its brick resident
# against those that issued, which must be all of them. The same runs watch
# the tiles that wait for a descriptor, and frame 0 of the workload run fails
# if ray setup keeps a free tile waiting. The workload run is repeated at
# the other accepted sizes, where the throughput bar does not apply.
ISSUE_SLOT_RUNS  := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/vre_top.json"))["bench"]["plusargs"]))')
ISSUE_SLOT_FILES := $(SRAM_MODEL) $(CELL_MODELS) $(TOP_RTL) \
                    $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vre_top.json"))["bench"]["files"]))') tb/vre_tb_issue_check.sv \
                    tb/vre_tb_descriptor_check.sv tb/vre_tb_issue_slots.sv
ISSUE_SLOT_DIR   := $(CHECKS)/vre_top/issue_slots
ISSUE_SLOT_ROWS  := 2 4

# $(call bench_verdict,LOG) passes a run that ends in BENCH PASS alone
bench_verdict = if [ $$? -eq 0 ] && grep -q 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then verdict=PASS; \
                else verdict=FAIL; status=1; fi

# $(call descriptor_wait,NAME,LOG) prints the descriptor-wait result of a
# workload run. A count that cannot be read fails.
define descriptor_wait
waits=$$(sed -n 's/^descriptor wait of frame 0: .*, \([0-9]*\) violating tile cycles .*/\1/p' $(2)); \
if [ "$$waits" = "0" ] && grep -q '^descriptor wait verdict PASS$$' $(2); then verdict=PASS; else verdict=FAIL; status=1; fi; \
echo "CHECK $(1) $${waits:-none} 0 $$verdict"
endef

define issue_slot_check
mkdir -p $(ISSUE_SLOT_DIR); \
status=0; \
for run in $(ISSUE_SLOT_RUNS); do \
  log=$(ISSUE_SLOT_DIR)/$$run.log; \
  $(call simulate,vre_tb_issue_slots,$$log,$(ISSUE_SLOT_FILES) +test=$$run +period_ns=0.7407); \
  $(call bench_verdict,$$log); \
  echo "CHECK issue_slots_$$run 0 0 $$verdict"; \
done; \
share=$$(sed -n 's/^resident slots issued [0-9]* of [0-9]*, \([0-9.]*\)%$$/\1/p' $(ISSUE_SLOT_DIR)/workload.log); \
if [ "$$share" = "100.00" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
echo "CHECK issue_slots_resident_share $${share:-none} 100.00 $$verdict"; \
$(call descriptor_wait,descriptor_wait_workload,$(ISSUE_SLOT_DIR)/workload.log); \
for rows in $(ISSUE_SLOT_ROWS); do \
  log=$(ISSUE_SLOT_DIR)/workload_rows_$$rows.log; \
  $(call simulate,vre_tb_issue_slots,$$log,$(ISSUE_SLOT_FILES) $(call sim_parameter,ROWS,$$rows) +test=workload +period_ns=0.7407); \
  $(call bench_verdict,$$log); \
  if ! grep -q "^tiles $$((3 * rows)), " $$log; then verdict=FAIL; status=1; fi; \
  echo "CHECK issue_slots_workload_rows_$$rows 0 0 $$verdict"; \
  $(call descriptor_wait,descriptor_wait_rows_$$rows,$$log); \
done; \
exit $$status
endef

.PHONY: check-issue-slots
check-issue-slots: cell-models
	$(call record,vre_top,issue_slots,$(issue_slot_check))

# -----------------------------------------------------------------------------
# All checks of a level
# -----------------------------------------------------------------------------

.PHONY: checks checks-tile checks-top

TILE_CHECKS  := equiv-tile check-clocks-tile check-cells-tile check-scan-tile check-xreset-tile
TOP_CHECKS   := equiv-top check-clocks-top check-flat-top check-cells-top check-scan-top check-xreset \
                check-issue-slots
TILE_RESULTS := vre_tile:equiv_synth vre_tile:equiv_final $(foreach corner,$(CLOCK_CORNERS),vre_tile:$(call clock_record,$(corner))) vre_tile:cells vre_tile:scan vre_tile:xreset
TOP_RESULTS  := vre_top:equiv_synth vre_top:equiv_final $(foreach corner,$(CLOCK_CORNERS),vre_top:$(call clock_record,$(corner))) $(addprefix vre_top:flat_,$(FLAT_SESSIONS)) vre_top:cells vre_top:scan vre_top:issue_slots \
                vre_top:xreset

$(TILE_CHECKS) $(TOP_CHECKS) $(addprefix check-flat-top-,$(FLAT_SESSIONS)) \
  $(foreach corner,$(CLOCK_CORNERS),check-clocks-tile-$(corner) check-clocks-top-$(corner)) equiv-tile-synth equiv-tile-final equiv-top-synth equiv-top-final: \
  NUM_CORES = $(CHECK_THREADS)

checks-tile:
	@rm -f $(CHECKS)/vre_tile/*.result
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(TILE_CHECKS); $(call summarize,$(TILE_RESULTS))

checks-top:
	@rm -f $(CHECKS)/vre_top/*.result
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(TOP_CHECKS); $(call summarize,$(TOP_RESULTS))

checks:
	@rm -f $(CHECKS)/vre_tile/*.result $(CHECKS)/vre_top/*.result
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(TILE_CHECKS) $(TOP_CHECKS); \
	  $(call summarize,$(TILE_RESULTS) $(TOP_RESULTS))

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

# Both levels to GDS (the top through its ECO), the sign-off command on each
# (the top's with four jobs, which its memory allows), then every project
# check. A failing step stops nothing after it, and the target fails at the
# end if any step failed. Misses are the next work and stand in
# signoff/pending. SIGNOFF_FLAGS passes options to both sign-off runs, such
# as --record. Each step's wall time and the peak memory of its largest
# process are written to times.txt.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_TIMES := $(SIGNOFF_OUT)/times.txt

# $(call timed,STEP,COMMAND)
timed = /usr/bin/time -a -o $(SIGNOFF_TIMES) -f '$(1): %e s wall, %M kB peak' $(2)

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_TIMES); \
	status=0; \
	$(call timed,tile layout,$(MAKE) --no-print-directory gds-tile views-tile) || status=1; \
	$(call timed,top layout,$(MAKE) --no-print-directory eco-top) || status=1; \
	$(call timed,tile sign-off,signoff run signoff/vre_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vre_tile.full) \
	  > $(SIGNOFF_OUT)/vre_tile.full.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/vre_tile.full.log; \
	$(call timed,top sign-off,signoff run signoff/vre_top.toml -D tile_views=$(TILE_VIEWS) -j 4 $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/vre_top.full) > $(SIGNOFF_OUT)/vre_top.full.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/vre_top.full.log; \
	$(MAKE) --no-print-directory -k check-floorplan-tile check-floorplan-top || status=1; \
	$(call timed,project checks,$(MAKE) --no-print-directory checks) || status=1; \
	cat $(SIGNOFF_TIMES); \
	exit $$status
