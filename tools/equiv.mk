# -----------------------------------------------------------------------------
# equiv.mk  Equivalence and simulation steps of the project checks
# -----------------------------------------------------------------------------

EQUIV_JOB    := $(TOOLS_DIR)/equiv_job.yaml
EQUIV_WALL_S ?= 3600

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call equivalence,NAME,TOP,FOLDER,NETLIST,SOURCES,LIBS,BOXES,SCAN_OUTPUTS,HELD_INPUTS,STAGES,CLOCKS)
#
# The checker refuses inputs in its own folder and paths through a symbolic
# link, so the job runs in the real folder with its inputs one below. Scan
# outputs are tied low in the RTL, so they leave both designs. An x in the
# reference lets either value pass only where its findings name one.
define equivalence
set -e; \
rm -rf $(3); mkdir -p $(3)/inputs; \
$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(7)) \
  $(addprefix --remove-port ,$(8)) --findings $(3)/inputs/findings.txt \
  -o $(3)/inputs/ref.v $(5) > $(3)/reference.log 2>&1; \
python3 $(ROOT)/signoff/checks/strip_ports.py $(4) $(3)/inputs/net.v --top $(2) $(addprefix --port ,$(8)); \
cp -r $(10) $(3)/inputs/stages; \
golden_x=free; \
if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(3)/inputs/findings.txt; then \
  golden_x=dont_care; \
  echo "Reference findings name x or undriven nets, so x is taken as any value"; \
fi; \
sed -e '/^#/d' -e 's|@TOP@|$(2)|' \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(6)))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(11)))|" \
    -e 's|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(foreach input,$(9),$(input):0)))|' \
    -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(CHECK_THREADS)|' \
    $(EQUIV_JOB) > $(3)/job.yaml; \
set +e; \
cd $$(realpath $(3)); \
timeout $$(( $(EQUIV_WALL_S) + 600 )) $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
status=$$?; \
grep -h 'Verdict' equivalence.log | tail -1; \
if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
echo "CHECK equivalence_$(1) $$status 0 $$verdict"; \
exit $$status
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call simulate,TOP,LOG,FILES) runs a bench in four states, with the
# cells' specify blocks off
simulate = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --seed 1 \
           --top $(1) $(3) > $(2) 2>&1

# $(call sim_parameter,NAME,VALUE) sets a parameter of the simulated top,
# for the third argument of simulate
sim_parameter = -G $(1)=$(2)
