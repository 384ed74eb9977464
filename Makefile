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
# $(call kit_libs,FLAVOR_CORNER,GROUPS); SLVT adds no sequential cells
kit_libs      = $(foreach group,$(2),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_nldm_*.lib*))
LIBS_SS       := $(call kit_libs,LVT_SS,SEQ INVBUF SIMPLE AO OA) $(call kit_libs,SLVT_SS,INVBUF SIMPLE AO OA)
LIBS_FF       := $(call kit_libs,LVT_FF,SEQ INVBUF SIMPLE AO OA) $(call kit_libs,SLVT_FF,INVBUF SIMPLE AO OA)
macro_libs    = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(1)))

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
	    $($*_RTL) $(call level_sdc,$*) tools/synth.tcl tools/tools.mk \
	    scripts/cell_summary.py $(LIBS_SS) $(call macro_libs,$($*_MACROS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis of $* at $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@$(call synth_level,$*,$($*_RTL),$($*_SDC),$($*_MACROS),$($*_BLOCKS),$(@D))
	@python3 scripts/cell_summary.py $@ --top $* $(addprefix --lib ,$(LIBS_SS)) \
	    $(addprefix --macro-lib ,$(call macro_libs,$($*_MACROS))) \
	    $(addprefix --blackbox ,$($*_BLOCKS)) --json $(@D)/synth_summary.json \
	    | tee $(@D)/synth_summary.txt

.PRECIOUS: $(BUILD)/%/synth.stamp

# ---------------------------------------------------------------- netlist timing
# Ideal clocks and no wires, setup at SS and hold at FF, in functional mode.
# The top is timed flat, with the slice's netlist in each partition.
pdsc_slice_NETLISTS := $(BUILD)/pdsc_slice/synth.v
pdsc_top_NETLISTS   := $(BUILD)/pdsc_slice/synth.v $(BUILD)/pdsc_top/synth.v
pdsc_slice_ALL_MACROS := $(pdsc_slice_MACROS)
pdsc_top_ALL_MACROS   := $(sort $(pdsc_slice_MACROS) $(pdsc_top_MACROS))

.PHONY: synth-timing
.SECONDEXPANSION:

synth-timing: $(BUILD)/pdsc_slice/synth_sta.rpt $(BUILD)/pdsc_top/synth_sta.rpt  ## time both synthesized netlists

$(BUILD)/%/synth_sta.stamp: FORCE | $$($$*_NETLISTS)
	@scripts/stamp.sh $@ "$(call tool_version,PNR) level=$*" \
	    $($*_NETLISTS) $(call level_sdc,$*) scripts/netlist_timing.tcl $(LIBS_SS) $(LIBS_FF) \
	    $(call macro_libs,$($*_ALL_MACROS))

$(BUILD)/%/synth_sta.rpt: $(BUILD)/%/synth_sta.stamp
	@for corner in SS FF; do \
	    LEVEL=$* NETLISTS="$($*_NETLISTS)" SDC=constraints/$*.func.sdc REPORT=$(@D)/synth_sta_$$corner.rpt \
	    LIBS="$$( [ $$corner = SS ] && echo $(LIBS_SS) || echo $(LIBS_FF) ) $(call macro_libs,$($*_ALL_MACROS))" \
	    $(PNR_RUN) scripts/netlist_timing.tcl > $(@D)/synth_sta_$$corner.log 2>&1 \
	    || { tail -n 20 $(@D)/synth_sta_$$corner.log; exit 1; }; \
	done
	@{ echo "setup at SS"; cat $(@D)/synth_sta_SS.rpt; echo "hold at FF"; cat $(@D)/synth_sta_FF.rpt; } | tee $@

.PRECIOUS: $(BUILD)/%/synth_sta.stamp

# ---------------------------------------------------------------- sign-off
.PHONY: early-slice early-top

early-slice: $(BUILD)/pdsc_slice/synth.v  ## constraints of the slice on its netlist, before layout
	signoff run signoff/pdsc_slice.toml --early $<

early-top: $(BUILD)/pdsc_top/synth.v  ## constraints of the top on its netlist, before layout
	signoff run signoff/pdsc_top.toml --early $<

# ---------------------------------------------------------------- layout
-include flow/layout.mk
-include flow/eco.mk
-include scripts/reports.mk
-include tb/coverage.mk
-include tb/netlist_sim.mk
-include tools/equiv.mk
-include tools/mutant_proofs.mk
-include scripts/corners.mk
-include scripts/hold_classes.mk
-include scripts/handoff.mk
-include tests/eco/eco_cases.mk

# ---------------------------------------------------------------- sign-off
# Every level from the checkout to GDS, the sign-off of each level in turn
# (the slice first, whose run the top's levels check reads), and the
# project's own reports, netlist runs and hand-off views. nested-markers reads the top's
# marker list, where the pending list gives it as the stand-in check.
# Each run writes its figures to runs/signoff.csv, so that a change of any
# figure shows in the checkout's diff.
.PHONY: signoff

signoff: gds  ## build both levels to GDS and sign them off, with the reports and netlist runs
	signoff run signoff/pdsc_slice.toml --record
	signoff run signoff/pdsc_top.toml --record
	$(MAKE) --no-print-directory nested-markers reports corner-report hold-classes breakdown scan-sim xcheck-netlist equiv handoff

# ---------------------------------------------------------------- checks
.PHONY: check model-check cases-check

model-check:  ## hand-worked checks of the reference model
	python3 model/selftest.py

cases-check:  ## committed test cases equal what the model writes now
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

check:  ## every check of a landing, as continuous integration runs it
	scripts/ci.sh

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
