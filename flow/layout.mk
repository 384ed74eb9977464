# ============================================================================
# layout.mk : layout stages, abstracts and GDS of both levels
# ============================================================================

.PHONY: layout layout-slice layout-top abstract-slice check-floorplan check-floorplan-fails picture-top
.PHONY: route route-slice route-top gds picture-route picture-slice bumps bumps-check bumps-check-fails

LAYOUT_CORNERS := SS TT FF
SLICE_BUILD    := $(BUILD)/pdsc_slice
TOP_BUILD      := $(BUILD)/pdsc_top
SLICE_VIEWS    := $(SLICE_BUILD)/pdsc_slice.lef $(foreach corner,$(LAYOUT_CORNERS),$(SLICE_BUILD)/pdsc_slice_$(corner).lib)
PICTURE_RUN    := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

layout: layout-slice layout-top  ## floorplan and place both levels

layout-slice: $(SLICE_BUILD)/2_place.odb  ## floorplan and place the slice

abstract-slice: $(SLICE_VIEWS)  ## LEF and timing views of the placed slice

layout-top: $(TOP_BUILD)/2_place.odb  ## floorplan and place the top on the slice views

route: route-slice route-top  ## clock trees, routing and fill of both levels

route-slice: $(SLICE_BUILD)/final.odb  ## clock tree, routing and fill of the slice

# The top is laid out on the views of the routed slice, which a second make
# reads once the slice's final database stands.
route-top:  ## H-tree, routing and fill of the top on the routed slice
	@$(MAKE) --no-print-directory route-slice
	@$(MAKE) --no-print-directory $(TOP_BUILD)/final.odb

gds: route-top  ## GDS of both levels, the top with the slice instances
	@$(MAKE) --no-print-directory $(SLICE_BUILD)/final.gds $(TOP_BUILD)/final.gds

# ---------------------------------------------------------------- stage inputs
floorplan_inputs = $(BUILD)/$(1)/synth.v $(call level_sdc,$(1)) \
    $(addprefix flow/common/,setup.tcl query.tcl scan.tcl pins.tcl tracks.tcl floorplan.tcl) \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(if $(filter pdsc_top,$(1)),$(SLICE_VIEWS))

place_inputs = $(BUILD)/$(1)/1_floorplan.odb $(call level_sdc,$(1)) \
    $(addprefix flow/common/,setup.tcl query.tcl scan.tcl spares.tcl place.tcl report.tcl) \
    flow/$(1)/setup.tcl $(if $(filter pdsc_top,$(1)),$(SLICE_VIEWS))

# The views come from the routed slice once it exists, else from placement
SLICE_SOURCE    := $(if $(wildcard $(SLICE_BUILD)/final.odb),final,2_place)
abstract_inputs = $(SLICE_BUILD)/$(SLICE_SOURCE).odb flow/common/setup.tcl flow/common/abstract.tcl flow/pdsc_slice/setup.tcl

stage_common  = $(call level_sdc,$(1)) flow/$(1)/setup.tcl $(if $(filter pdsc_top,$(1)),$(SLICE_VIEWS)) \
    $(addprefix flow/common/,setup.tcl query.tcl report.tcl corners.tcl)
cts_inputs    = $(BUILD)/$(1)/2_place.odb flow/common/cts.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/macro_clocks.tcl flow/$(1)/clock.tcl $(stage_common)
groute_inputs = $(BUILD)/$(1)/3_cts.odb flow/common/groute.tcl $(wildcard flow/$(1)/routing.tcl) $(stage_common)
route_inputs  = $(BUILD)/$(1)/4_groute.odb flow/common/route.tcl $(wildcard flow/$(1)/routing.tcl) $(stage_common)
eco_inputs    = $(BUILD)/$(1)/5_route.odb flow/common/eco.tcl flow/common/clock_trim.tcl tools/pnr_trial.tcl flow/common/macro_clocks.tcl flow/common/macro_hold.tcl $(wildcard flow/$(1)/balance.tcl flow/$(1)/routing.tcl) $(stage_common)
final_inputs  = $(BUILD)/$(1)/5_eco.odb flow/common/final.tcl flow/common/spares.tcl $(stage_common)

# $(call layout_env,LEVEL,SETTINGS) and $(call layout_run,LEVEL,SCRIPT,LOG,SETTINGS)
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(PNR_THREADS) SLICE_DIR=$(SLICE_BUILD) \
	NETLIST=$(BUILD)/$(1)/synth.v SDC=$($(1)_SDC) FUNC_SDC=constraints/$(1).func.sdc $(2)

define layout_run
$(call layout_env,$(1),$(4)) $(PNR_RUN) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# ---------------------------------------------------------------- stages
# Each stage keeps a stamp of its inputs' sums, so that make redoes it, and
# every stage after it, only when their content changes.
.SECONDEXPANSION:

$(BUILD)/%/1_floorplan.stamp: FORCE $$(call floorplan_inputs,$$*)
	@scripts/stamp.sh $@ "$(call tool_version,PNR) threads=$(PNR_THREADS)" $(call floorplan_inputs,$*)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	@echo "floorplan of $* at $(PNR_THREADS) threads, log in $(@D)/1_floorplan.log"
	@$(call layout_run,$*,flow/common/floorplan.tcl,1_floorplan)

$(BUILD)/%/2_place.stamp: FORCE $$(call place_inputs,$$*)
	@scripts/stamp.sh $@ "$(call tool_version,PNR) threads=$(PNR_THREADS)" $(call place_inputs,$*)

$(BUILD)/%/2_place.odb: $(BUILD)/%/2_place.stamp
	@echo "placement of $* at $(PNR_THREADS) threads, log in $(@D)/2_place.log"
	@$(call layout_run,$*,flow/common/place.tcl,2_place)

# $(call layout_stage,STAGE,SCRIPT,INPUTS,WHAT)
define layout_stage
$$(BUILD)/%/$(1).stamp: FORCE $$$$(call $(3),$$$$*)
	@scripts/stamp.sh $$@ "$$(call tool_version,PNR) threads=$$(PNR_THREADS)" $$(call $(3),$$*)

$$(BUILD)/%/$(if $(filter 6_final,$(1)),final,$(1)).odb: $$(BUILD)/%/$(1).stamp
	@echo "$(4) of $$* at $$(PNR_THREADS) threads, log in $$(@D)/$(1).log"
	@$$(call layout_run,$$*,flow/common/$(2).tcl,$(1))

.PRECIOUS: $$(BUILD)/%/$(1).stamp
endef

$(eval $(call layout_stage,3_cts,cts,cts_inputs,clock tree and repair))
$(eval $(call layout_stage,4_groute,groute,groute_inputs,global route and repair))
$(eval $(call layout_stage,5_route,route,route_inputs,detailed route))
$(eval $(call layout_stage,5_eco,eco,eco_inputs,timing repair on the routes))
$(eval $(call layout_stage,6_final,final,final_inputs,fill and final database))

.PRECIOUS: $(BUILD)/%/1_floorplan.stamp $(BUILD)/%/2_place.stamp $(BUILD)/%/1_floorplan.odb
.PRECIOUS: $(BUILD)/%/3_cts.odb $(BUILD)/%/4_groute.odb $(BUILD)/%/5_route.odb $(BUILD)/%/5_eco.odb

# ---------------------------------------------------------------- slice views
# One session for each corner, the LEF from the slow one
$(SLICE_BUILD)/abstract_%.stamp: FORCE $(abstract_inputs)
	@scripts/stamp.sh $@ "$(call tool_version,PNR) corner=$*" $(abstract_inputs)

$(SLICE_BUILD)/pdsc_slice_%.lib: $(SLICE_BUILD)/abstract_%.stamp
	@echo "timing view of the slice at $*, log in $(@D)/abstract_$*.log"
	@$(call layout_run,pdsc_slice,flow/common/abstract.tcl,abstract_$*,CORNER=$* SOURCE=$(SLICE_SOURCE))

$(SLICE_BUILD)/pdsc_slice.lef: $(SLICE_BUILD)/pdsc_slice_SS.lib

.PRECIOUS: $(SLICE_BUILD)/abstract_%.stamp

# ---------------------------------------------------------------- hand-off
# The routed top as chip integration takes it: GDS with the slice
# instances, LEF with the south-edge pins, a timing view of each corner
# written in a session of its own, netlists, SPEF and the SDC of each mode.
TOP_VIEWS           := $(TOP_BUILD)/pdsc_top.lef $(foreach corner,$(LAYOUT_CORNERS),$(TOP_BUILD)/pdsc_top_$(corner).lib)
top_abstract_inputs  = $(TOP_BUILD)/final.odb $(SLICE_VIEWS) flow/common/setup.tcl flow/common/abstract.tcl flow/pdsc_top/setup.tcl
HANDOFF             := $(BUILD)/handoff

$(TOP_BUILD)/abstract_%.stamp: FORCE $(top_abstract_inputs)
	@scripts/stamp.sh $@ "$(call tool_version,PNR) corner=$*" $(top_abstract_inputs)

$(TOP_BUILD)/pdsc_top_%.lib: $(TOP_BUILD)/abstract_%.stamp
	@echo "timing view of the top at $*, log in $(@D)/abstract_$*.log"
	@$(call layout_run,pdsc_top,flow/common/abstract.tcl,abstract_$*,CORNER=$* SOURCE=final)

$(TOP_BUILD)/pdsc_top.lef: $(TOP_BUILD)/pdsc_top_SS.lib

.PRECIOUS: $(TOP_BUILD)/abstract_%.stamp

# ---------------------------------------------------------------- GDS
# KLayout streams each level with the platform's layer map, and the top
# takes the slice's GDS into its four slice instances. The reader takes a
# relative LEF path from the DEF's folder, so the slice's LEF is given whole;
# without its outline the mirrored slices landed off their places.
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach ram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)
KIT_GDS      := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/common/gds.py
	@DEF=$(SLICE_BUILD)/final.def GDS=$@ LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	    $(GDS_PYTHON) flow/common/gds.py > $(SLICE_BUILD)/gds.log 2>&1 || { tail -n 5 $(SLICE_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(SLICE_BUILD)/gds.log

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds flow/common/gds.py
	@DEF=$(TOP_BUILD)/final.def GDS=$@ LEFS="$(KIT_LEFS) $(abspath $(SLICE_BUILD)/pdsc_slice.lef)" CELL_GDS="$(KIT_GDS)" \
	    BLOCK_GDS=$(SLICE_BUILD)/final.gds \
	    $(GDS_PYTHON) flow/common/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 5 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/gds.log

# ---------------------------------------------------------------- checks
check-floorplan: $(SLICE_BUILD)/2_place.odb $(TOP_BUILD)/2_place.odb  ## hold both placed levels to the floorplan and scan targets
	@$(call layout_run,pdsc_slice,scripts/check_floorplan.tcl,check_floorplan)
	@$(call layout_run,pdsc_top,scripts/check_floorplan.tcl,check_floorplan)
	@grep -h '^check_floorplan' $(SLICE_BUILD)/check_floorplan.log $(TOP_BUILD)/check_floorplan.log

# The bad case breaks the placed slice in memory, and the check must fail
# on every item that the case names in its expect lines.
FLOORPLAN_BAD := tests/cases/floorplan_bad.tcl

check-floorplan-fails: $(SLICE_BUILD)/2_place.odb  ## show that the floorplan check fails on a bad placement
	@if $(call layout_env,pdsc_slice,CHECK_EDIT=$(FLOORPLAN_BAD)) $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(SLICE_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed $(FLOORPLAN_BAD)"; exit 1; fi
	@for item in $$(sed -n 's/^# expect: //p' $(FLOORPLAN_BAD)); do \
	    grep -q "^check_floorplan pdsc_slice FAIL $$item " $(SLICE_BUILD)/check_floorplan_bad.log \
	        || { echo "check_floorplan missed $$item on $(FLOORPLAN_BAD)"; exit 1; }; \
	done
	@grep '^check_floorplan pdsc_slice FAIL' $(SLICE_BUILD)/check_floorplan_bad.log

# ---------------------------------------------------------------- picture
picture-top: $(TOP_BUILD)/2_place.odb  ## picture of the placed top for the documents
	@DEF=$(TOP_BUILD)/2_place.def BLOCK_LEFS=$(SLICE_BUILD)/pdsc_slice.lef IMAGE=$(TOP_BUILD)/2_place.png WIDTH=1000 \
	    $(PICTURE_RUN) flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 5 $(TOP_BUILD)/picture.log; exit 1; }
	@DEF=$(TOP_BUILD)/2_place.def BLOCK_LEFS=$(SLICE_BUILD)/pdsc_slice.lef IMAGE=$(TOP_BUILD)/2_place_spine.png WIDTH=450 SPINE=1 \
	    $(PICTURE_RUN) flow/common/picture.tcl > $(TOP_BUILD)/picture_spine.log 2>&1 || { tail -n 5 $(TOP_BUILD)/picture_spine.log; exit 1; }
	@convert $(TOP_BUILD)/2_place.png -colors 32 doc/images/pdsc_top_place.png
	@convert $(TOP_BUILD)/2_place_spine.png -colors 32 doc/images/pdsc_top_spine.png
	@echo "wrote doc/images/pdsc_top_place.png and doc/images/pdsc_top_spine.png"

picture-route: $(TOP_BUILD)/final.odb  ## picture of the routed top for the documents
	@DEF=$(TOP_BUILD)/final.def BLOCK_LEFS=$(SLICE_BUILD)/pdsc_slice.lef IMAGE=$(TOP_BUILD)/final.png WIDTH=1000 \
	    $(PICTURE_RUN) flow/common/picture.tcl > $(TOP_BUILD)/picture_route.log 2>&1 || { tail -n 5 $(TOP_BUILD)/picture_route.log; exit 1; }
	@convert $(TOP_BUILD)/final.png -colors 32 doc/images/pdsc_top_route.png
	@echo "wrote doc/images/pdsc_top_route.png"

# ---------------------------------------------------------------- bumps
# The top's supply sources for sign-off come from its M9 mesh, and are
# committed with the configuration that includes them.
bumps: $(TOP_BUILD)/1_floorplan.odb  ## supply bump points of the top from its floorplan's M9 mesh
	@python3 scripts/bumps.py $(TOP_BUILD)/1_floorplan.def signoff/pdsc_top.bumps.toml

bumps-check:  ## the committed bump pads are clear of each other and inside the die
	@python3 scripts/bumps.py --check signoff/pdsc_top.bumps.toml

bumps-check-fails:  ## show the bump check failing on a map whose VDD and VSS pads overlap
	@if python3 scripts/bumps.py --check tests/cases/bumps_overlap.toml; then \
	  echo "bumps-check-fails: the overlapping map passed"; exit 1; \
	else echo "bumps-check-fails: the overlapping map was refused, as it must be"; fi

picture-slice: $(SLICE_BUILD)/final.odb  ## picture of the routed slice for the documents
	@DEF=$(SLICE_BUILD)/final.def IMAGE=$(SLICE_BUILD)/final.png WIDTH=700 \
	    $(PICTURE_RUN) flow/common/picture.tcl > $(SLICE_BUILD)/picture_route.log 2>&1 || { tail -n 5 $(SLICE_BUILD)/picture_route.log; exit 1; }
	@convert $(SLICE_BUILD)/final.png -colors 32 doc/images/pdsc_slice_route.png
	@echo "wrote doc/images/pdsc_slice_route.png"
