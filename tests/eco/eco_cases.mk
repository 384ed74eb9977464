# ============================================================================
# eco_cases.mk : directed cases of the ECO rehearsal changes
# ============================================================================

.PHONY: eco-case eco-cases eco-case-fails

ECO_DIR       := $(BUILD)/eco
CHANGE        ?=
ECO_DIRECTED  ?= $(CHANGE)/case
ECO_WORK      ?= $(ECO_DIR)/$(notdir $(CHANGE))
ECO_ALL       ?= 0
ECO_WALL      ?= 600
ECO_CHANGES   := $(sort $(patsubst %/change.toml,%,$(wildcard tests/eco/*/change.toml)))
ECO_BAD       := tests/eco/bad_case

# $(call eco_run,CHANGE,DIRECTED,WORK) runs the case before and after the change
define eco_run
CHANGE=$(1) DIRECTED=$(2) WORK=$(3) ECO_ALL=$(ECO_ALL) SIM_WALL=$(ECO_WALL) \
    SIM_RUN="$(SIM_RUN) --build-threads $(SIM_BUILD_THREADS)" SIM_VERILATE="$(SIM_VERILATE)" CELL_MODELS=$(abspath $(CELLS)/models.f) \
    scripts/eco_case.sh
endef

eco-case: $(CELLS)/models.f  ## CHANGE=tests/eco/NAME: its case fails on the released RTL and passes on the patched
	@[ -n "$(CHANGE)" ] || { echo "eco-case: give CHANGE=tests/eco/NAME"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@$(call eco_run,$(CHANGE:/=),$(ECO_DIRECTED:/=),$(ECO_WORK))

eco-cases: $(CELLS)/models.f  ## eco-case of every change under tests/eco
	@[ -n "$(ECO_CHANGES)" ] || { echo "eco-cases: no change under tests/eco"; exit 1; }
	@status=0; for change in $(ECO_CHANGES); do \
	    $(MAKE) --no-print-directory eco-case CHANGE=$$change || status=1; \
	done; exit $$status

# The bad case is a frame that the change leaves as it was, so the released
# RTL passes it. The target passes only when eco-case fails for that reason.
eco-case-fails: $(CELLS)/models.f  ## show that eco-case fails on a directed case that the released RTL passes
	@mkdir -p $(ECO_DIR)
	@if $(call eco_run,tests/eco/fallback_hold,$(ECO_BAD),$(ECO_DIR)/bad_case) > $(ECO_DIR)/bad_case.log 2>&1; then \
	    cat $(ECO_DIR)/bad_case.log; echo "eco-case-fails: eco-case passed on $(ECO_BAD)"; exit 1; fi
	@grep -q 'passes on the unpatched RTL' $(ECO_DIR)/bad_case.log \
	    || { tail -n 20 $(ECO_DIR)/bad_case.log; echo "eco-case-fails: eco-case failed, but not on the released RTL's pass"; exit 1; }
	@grep -E '^eco-case: ' $(ECO_DIR)/bad_case.log
	@echo "eco-case-fails: eco-case fails on $(ECO_BAD), as it must"
