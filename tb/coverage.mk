# ============================================================================
# coverage.mk : line and branch coverage of the bench at both levels
# ============================================================================

.PHONY: coverage coverage-summary

COVERAGE_DIR     ?= $(BUILD)/coverage
COVERAGE_LEVELS  ?= pdsc_slice pdsc_top
COVERAGE_THREADS ?= 4
COVERAGE_REPORTS  = $(foreach level,$(COVERAGE_LEVELS),$(COVERAGE_DIR)/$(level)/report.json)

# The sign-off command measures coverage and judges it against the
# specification's bar, so the target runs its check at each level and only
# gathers the figures.
coverage:  ## line and branch coverage of every bench run, both levels
	@mkdir -p $(COVERAGE_DIR)
	@status=0; \
	for level in $(COVERAGE_LEVELS); do \
	    echo "coverage of $$level, log in $(COVERAGE_DIR)/$$level.log"; \
	    signoff run signoff/$$level.toml --only coverage -j $(COVERAGE_THREADS) \
	        --out $(COVERAGE_DIR)/$$level > $(COVERAGE_DIR)/$$level.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|OPEN) +coverage|^ +fail|^SIGNOFF' $(COVERAGE_DIR)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory coverage-summary || status=1; \
	exit $$status

coverage-summary:  ## coverage figures of the last coverage run
	@mkdir -p $(COVERAGE_DIR)
	@python3 tb/coverage_summary.py $(COVERAGE_REPORTS) > $(COVERAGE_DIR)/summary.txt.new \
	    && mv $(COVERAGE_DIR)/summary.txt.new $(COVERAGE_DIR)/summary.txt \
	    && cat $(COVERAGE_DIR)/summary.txt
