# ============================================================================
# handoff.mk : hand-off views of both routed levels
# ============================================================================

.PHONY: handoff handoff-fails

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_RUNS    := $(BUILD)/handoff_runs
HANDOFF_FAILS   := $(HANDOFF_RUNS)/fails
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS  := pdsc_slice pdsc_top
HANDOFF_MODES   := func shift
HANDOFF_INPUTS  := rtl constraints flow tools scripts doc

# The routed layout of both levels as make gds leaves it. The hand-off
# takes these as they stand and never rebuilds them.
HANDOFF_ROUTED  := $(foreach level,$(SLICE_BUILD) $(TOP_BUILD),$(addprefix $(level)/,final.odb final.def final.v final.spef spares.tsv)) \
    $(TOP_BUILD)/final.gds $(SLICE_VIEWS)

handoff handoff-fails: PNR_THREADS := $(HANDOFF_THREADS)

# $(call handoff_timing,LEVEL,MODE,STEP,SDC_DIR,RUNS_DIR)
define handoff_timing
LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(HANDOFF_THREADS) SLICE_DIR=$(SLICE_BUILD) MODE=$(2) STEP=$(3) \
	OUT_DIR=$(4) FIGURES=$(5)/$(1).$(2).$(3).figures \
	$(PNR_RUN) scripts/handoff_timing.tcl > $(5)/$(1).$(2).$(3).log 2>&1 \
	|| { grep -h ' FAIL ' $(5)/$(1).$(2).$(3).log || tail -n 20 $(5)/$(1).$(2).$(3).log; exit 1; }
endef

# ---------------------------------------------------------------- views
handoff:  ## hand-off views of both routed levels in build/handoff
	@for file in $(HANDOFF_ROUTED); do \
	    test -s $$file || { echo "handoff: $$file is missing, make gds builds it"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory PNR_THREADS=$(HANDOFF_THREADS) $(addprefix -o ,$(HANDOFF_ROUTED)) $(TOP_VIEWS)
	@rm -rf $(HANDOFF) $(HANDOFF_RUNS)
	@mkdir -p $(HANDOFF)/constraints $(HANDOFF_RUNS)
	@cp $(TOP_BUILD)/final.gds $(HANDOFF)/pdsc_top.gds
	@cp $(TOP_VIEWS) $(SLICE_VIEWS) $(HANDOFF)/
	@for level in $(HANDOFF_LEVELS); do \
	    cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	    cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level.spef; \
	    cp $(BUILD)/$$level/spares.tsv $(HANDOFF)/$${level}_spares.tsv; \
	done
	@cp doc/integration.rst doc/clock_tree.rst doc/eco.rst $(HANDOFF)/

	@echo "GDS: slice layout inside the top's four partition instances"
	@$(GDS_PYTHON) scripts/handoff_gds.py $(HANDOFF)/pdsc_top.gds $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.def \
	    | tee $(HANDOFF_RUNS)/gds.log | grep -E 'PASS|FAIL'
	@echo "LEF: south-edge pin order"
	@python3 scripts/handoff_lef.py $(HANDOFF)/pdsc_top.lef | tee $(HANDOFF_RUNS)/lef.log | grep -E 'PASS|FAIL'

	@for level in $(HANDOFF_LEVELS); do \
	    for mode in $(HANDOFF_MODES); do \
	        echo "SDC of $$level in $$mode mode"; \
	        for step in reference resolve check; do \
	            $(call handoff_timing,$$level,$$mode,$$step,$(HANDOFF)/constraints,$(HANDOFF_RUNS)); \
	        done; \
	        python3 scripts/handoff_compare.py $(HANDOFF_RUNS)/$$level.$$mode.reference.figures \
	            $(HANDOFF_RUNS)/$$level.$$mode.check.figures | tee -a $(HANDOFF_RUNS)/sdc_compare.rpt || exit 1; \
	    done; \
	done

	@echo "Clock record of the top"
	@$(call handoff_timing,pdsc_top,func,taps,$(HANDOFF_RUNS),$(HANDOFF_RUNS))
	@{ echo "Clock arrival at the partition clock pins, on the top's extracted wires"; \
	   cat $(HANDOFF_RUNS)/pdsc_top.func.taps.figures; echo; \
	   echo "Routed length of the H-tree nets"; \
	   python3 scripts/handoff_tree.py $(TOP_BUILD)/final.def; } > $(HANDOFF)/pdsc_top_clock.rpt
	@cat $(HANDOFF)/pdsc_top_clock.rpt

	@python3 scripts/handoff_manifest.py $(HANDOFF) --inputs $(HANDOFF_INPUTS)

# ---------------------------------------------------------------- bad inputs
# Each check of the hand-off is run once on a bad copy of a view and must
# fail with the line named.
HANDOFF_SWAPPED := tests/cases/handoff_lef_swapped.sed
HANDOFF_HOLLOW  := tests/cases/handoff_gds_hollow.py
HANDOFF_DRIFT   := tests/cases/handoff_sdc_drift.sed

handoff-fails:  ## show the hand-off checks failing on bad views
	@test -s $(HANDOFF)/MANIFEST || { echo "handoff-fails: make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_FAILS) && mkdir -p $(HANDOFF_FAILS)

	@echo "LEF check with two pins swapped ($(HANDOFF_SWAPPED))"
	@sed -f $(HANDOFF_SWAPPED) $(HANDOFF)/pdsc_top.lef > $(HANDOFF_FAILS)/pdsc_top.lef
	@$(call must_fail,python3 scripts/handoff_lef.py $(HANDOFF_FAILS)/pdsc_top.lef,$(HANDOFF_FAILS)/lef.out,handoff_lef FAIL pix_data bit order)

	@echo "GDS check with the slice cell emptied ($(HANDOFF_HOLLOW))"
	@$(GDS_PYTHON) $(HANDOFF_HOLLOW) $(HANDOFF)/pdsc_top.gds $(HANDOFF_FAILS)/pdsc_top.gds
	@$(call must_fail,$(GDS_PYTHON) scripts/handoff_gds.py $(HANDOFF_FAILS)/pdsc_top.gds $(TOP_BUILD)/final.def \
	    $(SLICE_BUILD)/final.def,$(HANDOFF_FAILS)/gds.out,handoff_gds FAIL pdsc_slice is an empty abstract)

	@echo "SDC comparison with one pixel input budget moved ($(HANDOFF_DRIFT))"
	@sed -f $(HANDOFF_DRIFT) $(HANDOFF)/constraints/pdsc_top.func.SS.sdc > $(HANDOFF_FAILS)/pdsc_top.func.SS.sdc
	@$(call handoff_timing,pdsc_top,func,check,$(HANDOFF_FAILS),$(HANDOFF_FAILS))
	@$(call must_fail,python3 scripts/handoff_compare.py $(HANDOFF_RUNS)/pdsc_top.func.reference.figures \
	    $(HANDOFF_FAILS)/pdsc_top.func.check.figures,$(HANDOFF_FAILS)/compare.out,handoff_compare FAIL)
