# -----------------------------------------------------------------------------
# tools.mk  Tools behind each step of the build
# -----------------------------------------------------------------------------

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Versions enter every stage digest, so a new tool reruns the flow
TOOL_VERSIONS := $(shell for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do $$tool --version 2>&1 | head -1; done)

export PNR_EXE

# -----------------------------------------------------------------------------
# Layout settings
# -----------------------------------------------------------------------------

# The top's runs turn off laypnr's buffering against crosstalk, which no
# limit of the project asks for and which took 29,857 buffers at global
# route. PNR_AIM_PARTS changed nothing in the stock flow, so a hook sets it.
TOP_LAYOUT_HOOKS := $(TOOLS_DIR)/layout_settings.tcl
TOP_LAYOUT_ENV   := PRE_MACRO_PLACE_TCL=$(TOOLS_DIR)/layout_settings.tcl

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) \
             $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# $(call layout_script,SCRIPT) runs a layout script with the variables given before it
layout_script = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(1)

SYNTH_INPUTS := $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
