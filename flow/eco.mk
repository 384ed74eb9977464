# ============================================================================
# eco.mk : metal-only change of a routed level on its spare cells
# ============================================================================

.PHONY: eco eco-signoff eco-build

# A change is a folder under tests/eco with change.toml, rtl.patch and
# model.patch. The stage works in a copy of the checkout's commit with the
# change applied, which has a build folder of its own, and starts from the
# routed release of the level in this checkout's build folder.
CHANGE      ?=
ECO_LAYERS  ?= M2-M3
ECO_REACH   ?= 25
eco_name     = $(notdir $(patsubst %/,%,$(CHANGE)))
eco_field    = $(shell sed -n 's/^$(1) *= *"\(.*\)"/\1/p' $(CHANGE)/change.toml)
ECO_STAGE_DIR = $(BUILD)/metal_eco/$(eco_name)
ECO_COPY      = $(ECO_STAGE_DIR)/project

# Release files that the stage and a level's sign-off read
eco_release_files = final.odb final.def final.v final.sdc final.spef final.gds synth.v spares.tsv
eco_slice_files   = pdsc_slice.lef pdsc_slice_SS.lib pdsc_slice_TT.lib pdsc_slice_FF.lib

eco:  ## metal-only change of a routed level: make eco CHANGE=tests/eco/NAME
	@test -n "$(CHANGE)" && test -f $(CHANGE)/change.toml || { echo "eco: give CHANGE=tests/eco/NAME"; exit 1; }
	@level=$(call eco_field,level); \
	for file in $(eco_release_files); do \
	    test -f $(BUILD)/$$level/$$file || { echo "eco: no $$file of the routed release of $$level in $(BUILD); run make gds"; exit 1; }; \
	done
	@echo "eco: copy of $$(git rev-parse --short HEAD) with $(CHANGE) in $(ECO_COPY)"
	@rm -rf $(ECO_STAGE_DIR) && mkdir -p $(ECO_COPY)
	@git archive HEAD | tar -x -C $(ECO_COPY)
	@cd $(ECO_COPY) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(CHANGE))/rtl.patch \
	    && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(CHANGE))/model.patch
	@cd $(ECO_COPY) && python3 model/gen_cases.py > $(abspath $(ECO_STAGE_DIR))/gen_cases.log
	@test -d $(ECO_COPY)/tests/cases/$(call eco_field,case) || { echo "eco: the patched model wrote no case $(call eco_field,case)"; exit 1; }
	@python3 scripts/eco_config.py bench $(ECO_COPY)/designs/$(call eco_field,level).json "$(call eco_field,plusarg)"
	@mkdir -p $(ECO_COPY)/build/release
	@level=$(call eco_field,level); mkdir -p $(ECO_COPY)/build/release/$$level && \
	for file in $(eco_release_files); do cp $(BUILD)/$$level/$$file $(ECO_COPY)/build/release/$$level/; done
	@if [ "$(call eco_field,level)" = pdsc_top ]; then \
	    mkdir -p $(ECO_COPY)/build/pdsc_slice $(ECO_COPY)/build/signoff && \
	    for file in $(eco_release_files) $(eco_slice_files); do cp $(BUILD)/pdsc_slice/$$file $(ECO_COPY)/build/pdsc_slice/; done && \
	    cp -r $(BUILD)/signoff/pdsc_slice $(ECO_COPY)/build/signoff/; \
	fi
	@$(MAKE) --no-print-directory -C $(ECO_COPY) BUILD=build ECO_LEVEL=$(call eco_field,level) \
	    ECO_LAYERS=$(ECO_LAYERS) ECO_REACH=$(ECO_REACH) PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) eco-build

# ------------------------------------------------------------ in the copy
ECO_LEVEL   ?= pdsc_slice
ECO_OUT      = $(BUILD)/$(ECO_LEVEL)
ECO_START    = $(BUILD)/release/$(ECO_LEVEL)

eco-build: $(BUILD)/$(ECO_LEVEL)/synth.v
	@echo "eco: logic of the change on the spares of $(ECO_LEVEL), report in $(ECO_OUT)/eco/report.txt"
	@python3 scripts/eco_patch.py --routed $(ECO_START)/final.v --def $(ECO_START)/final.def \
	    --release $(ECO_START)/synth.v --patched $(ECO_OUT)/synth.v --spares $(ECO_START)/spares.tsv \
	    $(addprefix --lib ,$(LIBS_SS) $(call macro_libs,$($(ECO_LEVEL)_ALL_MACROS)) $(if $(filter pdsc_top,$(ECO_LEVEL)),$(BUILD)/pdsc_slice/pdsc_slice_SS.lib)) \
	    $(addprefix --lef ,$(KIT_LEFS) $(if $(filter pdsc_top,$(ECO_LEVEL)),$(BUILD)/pdsc_slice/pdsc_slice.lef)) \
	    --reach $(ECO_REACH) --out $(ECO_OUT)/eco
	@echo "eco: routing of the changed nets on $(ECO_LAYERS), log in $(ECO_OUT)/eco_route.log"
	@$(call layout_env,$(ECO_LEVEL),ECO_START=$(ECO_START) ECO_EDITS=$(ECO_OUT)/eco/edits.tsv ECO_LAYERS=$(ECO_LAYERS)) \
	    $(PNR_RUN) flow/common/eco_route.tcl > $(ECO_OUT)/eco_route.log 2>&1 || { tail -n 20 $(ECO_OUT)/eco_route.log; exit 1; }
	@DEF=$(ECO_OUT)/final.def GDS=$(ECO_OUT)/final.gds LEFS="$(KIT_LEFS) $(if $(filter pdsc_top,$(ECO_LEVEL)),$(abspath $(BUILD)/pdsc_slice/pdsc_slice.lef))" \
	    CELL_GDS="$(KIT_GDS)" $(if $(filter pdsc_top,$(ECO_LEVEL)),BLOCK_GDS=$(BUILD)/pdsc_slice/final.gds) \
	    $(GDS_PYTHON) flow/common/gds.py > $(ECO_OUT)/gds.log 2>&1 || { tail -n 5 $(ECO_OUT)/gds.log; exit 1; }
	@python3 scripts/eco_config.py frozen signoff/$(ECO_LEVEL).toml $(ECO_START)/final.def $(ECO_OUT)/eco_route.rpt
	@cat $(ECO_OUT)/eco_route.rpt

# The sign-off of the changed level runs in the copy, which holds the
# patched RTL, the regenerated cases and the frozen section. The slice's
# bench plays the whole design, so a change of the top's RTL leaves the
# release's slice verdict stale, which the top's levels check refuses: the
# unchanged slice is signed off again in the copy first.
eco-signoff:  ## sign-off of a change made by make eco: make eco-signoff CHANGE=tests/eco/NAME
	@test -f $(ECO_COPY)/build/$(call eco_field,level)/final.gds || { echo "eco-signoff: run make eco CHANGE=$(CHANGE) first"; exit 1; }
	$(if $(filter pdsc_top,$(call eco_field,level)),cd $(ECO_COPY) && signoff run signoff/pdsc_slice.toml --record)
	cd $(ECO_COPY) && signoff run signoff/$(call eco_field,level).toml --record
