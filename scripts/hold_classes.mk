# ============================================================================
# hold_classes.mk : hold buffers of the routed levels by path class
# ============================================================================

.PHONY: hold-classes hold-classes-fails

HOLD_BUILD   ?= $(BUILD)/reports
HOLD_THREADS ?= 4
HOLD_LEVELS  ?= pdsc_slice pdsc_top
HOLD_STAGES  := 3_cts 4_groute 5_eco
HOLD_DB      ?=

hold-classes hold-classes-fails: PNR_THREADS := $(HOLD_THREADS)

# $(call hold_env,LEVEL,DB,REPORT) takes the parasitics, constraints and
# stage DEFs from the level's own build folder. HOLD_DB names another
# database in place of final.odb.
hold_env = LEVEL=$(1) BUILD_DIR=$(HOLD_BUILD) THREADS=$(HOLD_THREADS) SLICE_DIR=$(BUILD)/pdsc_slice \
	DB=$(2) SPEF=$(BUILD)/$(1)/final.spef SDC=$(BUILD)/$(1)/final.sdc REPORT=$(3) \
	STAGE_DEFS="$(foreach stage,$(HOLD_STAGES),$(word 2,$(subst _, ,$(stage)))=$(BUILD)/$(1)/$(stage).def)"

# $(call hold_run,LEVEL,DB,NAME) fails on the script's own failure line,
# and on a log without its closing line
define hold_run
$(call hold_env,$(1),$(2),$(HOLD_BUILD)/$(3).rows) $(PNR_RUN) scripts/hold_classes.tcl > $(HOLD_BUILD)/$(3).log 2>&1 \
	|| { grep -h ' FAIL ' $(HOLD_BUILD)/$(3).log || tail -n 20 $(HOLD_BUILD)/$(3).log; exit 1; }; \
grep -q "^hold classes $(1) done" $(HOLD_BUILD)/$(3).log \
	|| { echo "hold FAIL $(1) run ended without its closing line, log in $(HOLD_BUILD)/$(3).log"; exit 1; }
endef

hold-classes:  ## hold buffers of each routed level by the paths they serve
	@mkdir -p $(HOLD_BUILD)
	@for level in $(HOLD_LEVELS); do \
	    echo "hold classes of $$level, log in $(HOLD_BUILD)/hold_classes_$$level.log"; \
	    $(call hold_run,$$level,$(or $(HOLD_DB),$(BUILD)/$$level/final.odb),hold_classes_$$level) || exit 1; \
	done
	@$(call report_head,$(HOLD_BUILD)/hold_classes.rpt,$(foreach level,$(HOLD_LEVELS),$(BUILD)/$(level)/final.odb))
	@cat $(foreach level,$(HOLD_LEVELS),$(HOLD_BUILD)/hold_classes_$(level).rows) >> $(HOLD_BUILD)/hold_classes.rpt
	@cat $(HOLD_BUILD)/hold_classes.rpt

# ---------------------------------------------------------------- bad inputs
# The placed top holds no hold buffer yet, and a database cut short can't
# be read. Each run must fail with the line named.
HOLD_FAILS := $(HOLD_BUILD)/fails

hold-classes-fails:  ## show the hold-class report failing on bad databases
	@mkdir -p $(HOLD_FAILS)
	@echo "hold classes on the placed top, which has no hold buffers"
	@$(call must_fail,$(MAKE) --no-print-directory hold-classes HOLD_BUILD=$(HOLD_FAILS) HOLD_LEVELS=pdsc_top \
	    HOLD_DB=$(BUILD)/pdsc_top/2_place.odb,$(HOLD_FAILS)/no_buffers.out,hold FAIL pdsc_top no hold buffers)
	@echo "hold classes on a database cut short"
	@head -c 65536 $(BUILD)/pdsc_slice/final.odb > $(HOLD_FAILS)/truncated.odb
	@$(call must_fail,$(MAKE) --no-print-directory hold-classes HOLD_BUILD=$(HOLD_FAILS) HOLD_LEVELS=pdsc_slice \
	    HOLD_DB=$(HOLD_FAILS)/truncated.odb,$(HOLD_FAILS)/truncated.out,hold FAIL pdsc_slice unreadable database)
