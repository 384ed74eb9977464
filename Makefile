# ============================================================================
# Makefile : synthesis, layout and sign-off of Pembina-DSC
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD         ?= build
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       ?= $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# ---------------------------------------------------------------- libraries
# SS views, LVT first; SLVT adds no sequential cells
LIBS_LVT      := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*))
LIBS_SLVT     := $(filter-out %_SEQ_SLVT_SS_nldm_220123.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)))
LIBS_SS       := $(LIBS_LVT) $(LIBS_SLVT)

# ---------------------------------------------------------------- sources
COMMON_RTL    := rtl/common/pdsc_pkg.sv $(filter-out rtl/common/pdsc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

pdsc_slice_RTL      ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
pdsc_slice_SDC      := constraints/pdsc_slice.flow.sdc
pdsc_slice_MACROS   := fakeram_256x128 fakeregfile_128x64
pdsc_slice_BLOCKS   :=

# The top is synthesized with the slice as a hardened block.
pdsc_top_RTL        ?= $(pdsc_slice_RTL) $(sort $(wildcard rtl/top/*.sv))
pdsc_top_SDC        := constraints/pdsc_top.flow.sdc
pdsc_top_MACROS     := fakeram_256x128 fakeram_256x64
pdsc_top_BLOCKS     := pdsc_slice

# Every constraint file of a level, which its flow SDC may source
level_sdc = constraints/pdsc_clock.sdc $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- synthesis
.PHONY: synth synth-slice synth-top FORCE
FORCE:

synth: synth-slice synth-top  ## synthesize both levels

synth-slice: $(BUILD)/pdsc_slice/synth.v  ## synthesize the slice partition

synth-top: $(BUILD)/pdsc_top/synth.v  ## synthesize the top, with the slice as a black box

# A stamp holds the sums of a stage's inputs and its settings, and changes
# only when they do, so that a stage is redone on new content alone.
$(BUILD)/%/synth.stamp: FORCE
	@scripts/stamp.sh $@ \
	    "$(call tool_version,SYNTH) top=$* macros=$($*_MACROS) blocks=$($*_BLOCKS) effort=$(SYNTH_EFFORT)" \
	    $($*_RTL) $(call level_sdc,$*) tools/synth.tcl tools/tools.mk $(LIBS_SS) \
	    $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$($*_MACROS)))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp scripts/cell_summary.py
	@echo "synthesis of $* at $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@$(call synth_level,$*,$($*_RTL),$($*_SDC),$($*_MACROS),$($*_BLOCKS),$(@D))
	@python3 scripts/cell_summary.py $@ --top $* $(addprefix --lib ,$(LIBS_SS)) \
	    $(addprefix --macro-lib $(LIB_DIR)/,$(addsuffix .lib,$($*_MACROS))) \
	    $(addprefix --blackbox ,$($*_BLOCKS)) --json $(@D)/synth_summary.json \
	    | tee $(@D)/synth_summary.txt

.PRECIOUS: $(BUILD)/%/synth.stamp

# ---------------------------------------------------------------- sign-off
.PHONY: early-slice early-top

early-slice: $(BUILD)/pdsc_slice/synth.v  ## constraints of the slice on its netlist, before layout
	signoff run signoff/pdsc_slice.toml --early $<

early-top: $(BUILD)/pdsc_top/synth.v  ## constraints of the top on its netlist, before layout
	signoff run signoff/pdsc_top.toml --early $<

# ---------------------------------------------------------------- layout
-include flow/layout.mk

# ---------------------------------------------------------------- help
.PHONY: help tools

tools:  ## versions of the installed tools
	@echo "synthesis       $(call tool_version,SYNTH)"
	@echo "place and route $(call tool_version,PNR)"
	@echo "simulation      $(call tool_version,SIM)"
	@echo "equivalence     $(call tool_version,EQUIV)"

help:  ## list the targets
	@grep -hE '^[a-zA-Z0-9_-]+:.*## ' $(MAKEFILE_LIST) \
	    | sed -E 's/^([a-zA-Z0-9_-]+):.*## (.*)/\1\t\2/' | expand -t 24
