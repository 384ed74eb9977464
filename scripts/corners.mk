# ============================================================================
# corners.mk : clock and hold figures of each level by corner
# ============================================================================

.PHONY: corner-report corner-report-fails

CORNER_THREADS ?= 4
CORNER_SCOPES  ?= slice top flat
CORNER_MODES   ?= func shift
CORNER_ROWS     = $(foreach scope,$(CORNER_SCOPES),$(foreach mode,$(CORNER_MODES),$(REPORTS_BUILD)/corner_$(scope)_$(mode).rows))

corner-report corner-report-fails: PNR_THREADS := $(CORNER_THREADS)

# ---------------------------------------------------------------- inputs
# The routed views of reports.mk, and the slice's timing views for the top
# alone
CORNER_VIEWS  = $(foreach corner,SS TT FF,$(BUILD)/pdsc_slice/pdsc_slice_$(corner).lib) $(BUILD)/pdsc_slice/pdsc_slice.lef
CORNER_INPUTS = $(FLAT_INPUTS) $(CORNER_VIEWS)

# $(call corner_env,SCOPE,MODE)
corner_env = SCOPE=$(1) MODE=$(2) CORNERS="SS TT FF" BUILD_DIR=$(REPORTS_BUILD) THREADS=$(CORNER_THREADS) \
	SLICE_DIR=$(BUILD)/pdsc_slice REPORT=$(REPORTS_BUILD)/corner_$(1)_$(2).rows \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEFS="$(FLAT_SLICE_SPEFS)"

# ---------------------------------------------------------------- report
# Every session runs before the table is written, and a missed limit fails
# the target after that.
corner-report:  ## tap spread, skew, insertion and hold of slice, top and flat design at SS, TT and FF
	@mkdir -p $(REPORTS_BUILD)
	@for scope in $(CORNER_SCOPES); do \
	    for mode in $(CORNER_MODES); do \
	        echo "corner figures of $$scope in $$mode mode, log in $(REPORTS_BUILD)/corner_$${scope}_$${mode}.log"; \
	        $(call report_run,$(call corner_env,$${scope},$${mode}),scripts/corner_report.tcl,$(REPORTS_BUILD)/corner_$${scope}_$${mode}.log); \
	    done; \
	done
	@$(call report_head,$(REPORTS_BUILD)/corner_report.rpt,$(CORNER_INPUTS))
	@{ printf '%-5s %-3s %-5s %-19s %9s %7s %-15s %6s  %-7s  %-8s %s\n' \
	     design cor mode figure value_ps count trunk_ps ocv_ps limit basis verdict; \
	   cat $(CORNER_ROWS); } >> $(REPORTS_BUILD)/corner_report.rpt
	@cat $(REPORTS_BUILD)/corner_report.rpt
	@$(call report_verdict,corner report,$(CORNER_ROWS),$$NF == "miss")

# ---------------------------------------------------------------- bad inputs
# u_slice2 with its clock pin left open: the flat run must stop at the
# clock figures, and the top alone in shift mode, which reads no clock
# figure, at the paths between levels.
CORNER_UNCLOCKED := tests/cases/corner_unclocked.sed

corner-report-fails:  ## show the corner report failing on a slice copy without a clock
	@mkdir -p $(FAILS_BUILD)
	@sed -f $(CORNER_UNCLOCKED) $(FLAT_TOP_NETLIST) > $(FAILS_BUILD)/pdsc_top_unclocked.v
	@cmp -s $(FLAT_TOP_NETLIST) $(FAILS_BUILD)/pdsc_top_unclocked.v && { echo "$(CORNER_UNCLOCKED) changed nothing"; exit 1; } || true
	@echo "flat design in functional mode with the clock pin of u_slice2 open ($(CORNER_UNCLOCKED))"
	@$(call must_fail,$(MAKE) --no-print-directory corner-report REPORTS_BUILD=$(FAILS_BUILD) CORNER_SCOPES=flat CORNER_MODES=func \
	    FLAT_TOP_NETLIST=$(FAILS_BUILD)/pdsc_top_unclocked.v,$(FAILS_BUILD)/corner_flat.out,corner FAIL flat SS has no register arrival in u_slice2)
	@echo "top alone in shift mode with the same netlist"
	@$(call must_fail,$(MAKE) --no-print-directory corner-report REPORTS_BUILD=$(FAILS_BUILD) CORNER_SCOPES=top CORNER_MODES=shift \
	    FLAT_TOP_NETLIST=$(FAILS_BUILD)/pdsc_top_unclocked.v,$(FAILS_BUILD)/corner_top.out,corner FAIL top shift SS has no hold path from or into u_slice2)
