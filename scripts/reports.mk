# ============================================================================
# reports.mk : flat timing, clock and layout reports of both levels
# ============================================================================

.PHONY: reports flat-timing clock-report layout-report reports-fails extract-views nested-markers nested-markers-fails
.PHONY: breakdown breakdown-fails

REPORTS_BUILD   ?= $(BUILD)/reports
REPORTS_THREADS ?= 3
REPORTS_RUN      = $(PNR_RUN)

flat-timing clock-report layout-report extract-views: PNR_THREADS := $(REPORTS_THREADS)

# ---------------------------------------------------------------- inputs
# The routed views of both levels, and one slice parasitics file for each
# copy, u_slice0 first
FLAT_TOP_NETLIST   ?= $(BUILD)/pdsc_top/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/pdsc_top/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/pdsc_slice/final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/pdsc_slice/final.spef
FLAT_SLICE_SPEFS   ?= $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF)

LAYOUT_SLICE_PLACE ?= $(BUILD)/pdsc_slice/2_place.odb
LAYOUT_SLICE_FINAL ?= $(BUILD)/pdsc_slice/final.odb
LAYOUT_TOP_PLACE   ?= $(BUILD)/pdsc_top/2_place.odb
LAYOUT_TOP_FINAL   ?= $(BUILD)/pdsc_top/final.odb

# $(call flat_env,CORNERS,REPORT,SETTINGS)
flat_env = LEVEL=pdsc_top BUILD_DIR=$(REPORTS_BUILD) THREADS=$(REPORTS_THREADS) SLICE_DIR=$(BUILD)/pdsc_slice \
	CORNERS="$(1)" REPORT=$(2) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEFS="$(FLAT_SLICE_SPEFS)" $(3)

# $(call layout_report_env,LEVEL,STAGE,DB,SETTINGS)
layout_report_env = LEVEL=$(1) BUILD_DIR=$(REPORTS_BUILD) THREADS=$(REPORTS_THREADS) SLICE_DIR=$(BUILD)/pdsc_slice \
	STAGE=$(2) DB=$(3) NETLIST=$(BUILD)/$(1)/synth.v REPORT=$(REPORTS_BUILD)/layout_$(1)_$(2).rpt $(4)

# $(call report_run,ENV,SCRIPT,LOG) shows the script's own failure line
define report_run
$(1) $(REPORTS_RUN) $(2) > $(3) 2>&1 || { grep -h ' FAIL ' $(3) || tail -n 20 $(3); exit 1; }
endef

# $(call report_head,FILE) names the commit and inputs of a report
define report_head
{ echo "commit $$(git rev-parse --short HEAD), uncommitted:$$(git diff --name-only HEAD -- scripts flow constraints | tr '\n' ' ')"; \
  for input in $(2); do echo "input  $$input $$(stat -c %y $$input | cut -c1-16)"; done; echo; } > $(1)
endef

# Each report is written whole before a missed limit fails its target, and
# every report runs whatever the others found.
reports:  ## flat timing, clock and layout reports of both levels
	@status=0; \
	for report in flat-timing clock-report layout-report; do \
	    $(MAKE) --no-print-directory $$report || status=1; \
	done; \
	exit $$status

# $(call report_verdict,NAME,ROWS,MISS) counts the rows that miss
define report_verdict
total=$$(cat $(2) | grep -vc '^raw '); misses=$$(awk '$(3)' $(2) | wc -l); \
echo "$(1): $$misses of $$total figures miss their limits"; \
test $$total -gt 0 && test $$misses -eq 0
endef

# ---------------------------------------------------------------- flat timing
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(sort $(FLAT_SLICE_SPEFS))

flat-timing:  ## setup and hold of both levels read flat, in both modes, at SS and FF
	@mkdir -p $(REPORTS_BUILD)
	@for mode in func shift; do \
	    echo "flat timing in $$mode mode, log in $(REPORTS_BUILD)/flat_timing_$$mode.log"; \
	    $(call report_run,$(call flat_env,SS FF,$(REPORTS_BUILD)/flat_timing_$$mode.paths,MODE=$$mode),scripts/flat_timing.tcl,$(REPORTS_BUILD)/flat_timing_$$mode.log); \
	done
	@$(call report_head,$(REPORTS_BUILD)/flat_timing.summary,$(FLAT_INPUTS))
	@{ printf '%-6s %-3s %-6s %-20s %9s %10s %6s %7s\n' mode cor check group worst_ps tns_ps failing ends; \
	   cat $(REPORTS_BUILD)/flat_timing_func.paths.rows $(REPORTS_BUILD)/flat_timing_shift.paths.rows; } \
	    >> $(REPORTS_BUILD)/flat_timing.summary
	@cat $(REPORTS_BUILD)/flat_timing.summary $(REPORTS_BUILD)/flat_timing_func.paths \
	    $(REPORTS_BUILD)/flat_timing_shift.paths > $(REPORTS_BUILD)/flat_timing.rpt
	@cat $(REPORTS_BUILD)/flat_timing.summary
	@echo "wrote $(REPORTS_BUILD)/flat_timing.rpt"
	@$(call report_verdict,flat timing,$(REPORTS_BUILD)/flat_timing_func.paths.rows $(REPORTS_BUILD)/flat_timing_shift.paths.rows,$$5 < 0)

# ---------------------------------------------------------------- clocks
clock-report:  ## insertion, skew and tap spread of both levels read flat, at SS, TT and FF
	@mkdir -p $(REPORTS_BUILD)
	@echo "clock report, log in $(REPORTS_BUILD)/clock_report.log"
	@$(call report_run,$(call flat_env,SS TT FF,$(REPORTS_BUILD)/clock_report.rows),scripts/clock_report.tcl,$(REPORTS_BUILD)/clock_report.log)
	@$(call report_head,$(REPORTS_BUILD)/clock_report.rpt,$(FLAT_INPUTS))
	@{ printf '%-3s %-16s %-9s %6s %8s %8s %8s %8s  %-11s %s\n' cor figure scope sinks min_ps mean_ps max_ps value limit verdict; \
	   cat $(REPORTS_BUILD)/clock_report.rows; } >> $(REPORTS_BUILD)/clock_report.rpt
	@cat $(REPORTS_BUILD)/clock_report.rpt
	@$(call report_verdict,clock report,$(REPORTS_BUILD)/clock_report.rows,$$NF == "miss")

# ---------------------------------------------------------------- layout
# The top's final session reads the slice's final figures for the design's
# hold-buffer share.
layout-report:  ## hold buffers, Vt mix, utilization, channels and aspect of both levels
	@mkdir -p $(REPORTS_BUILD)
	@$(call report_run,$(call layout_report_env,pdsc_slice,place,$(LAYOUT_SLICE_PLACE)),scripts/layout_report.tcl,$(REPORTS_BUILD)/layout_pdsc_slice_place.log)
	@$(call report_run,$(call layout_report_env,pdsc_slice,final,$(LAYOUT_SLICE_FINAL)),scripts/layout_report.tcl,$(REPORTS_BUILD)/layout_pdsc_slice_final.log)
	@$(call report_run,$(call layout_report_env,pdsc_top,place,$(LAYOUT_TOP_PLACE),SLICE_FIGURES=$(REPORTS_BUILD)/layout_pdsc_slice_place.rpt),scripts/layout_report.tcl,$(REPORTS_BUILD)/layout_pdsc_top_place.log)
	@$(call report_run,$(call layout_report_env,pdsc_top,final,$(LAYOUT_TOP_FINAL),SLICE_FIGURES=$(REPORTS_BUILD)/layout_pdsc_slice_final.rpt),scripts/layout_report.tcl,$(REPORTS_BUILD)/layout_pdsc_top_final.log)
	@$(call report_head,$(REPORTS_BUILD)/layout_report.rpt,$(LAYOUT_SLICE_PLACE) $(LAYOUT_SLICE_FINAL) $(LAYOUT_TOP_PLACE) $(LAYOUT_TOP_FINAL))
	@{ printf '%-10s %-5s %-24s %10s %-4s %-16s %s\n' level stage figure value unit limit verdict; \
	   cat $(foreach level,pdsc_slice pdsc_top,$(foreach stage,place final,$(REPORTS_BUILD)/layout_$(level)_$(stage).rpt)) \
	   | grep -v '^raw '; } >> $(REPORTS_BUILD)/layout_report.rpt
	@cat $(REPORTS_BUILD)/layout_report.rpt
	@$(call report_verdict,layout report,$(foreach level,pdsc_slice pdsc_top,$(foreach stage,place final,$(REPORTS_BUILD)/layout_$(level)_$(stage).rpt)),$$1 != "raw" && $$NF == "miss")

# ---------------------------------------------------------------- bad inputs
# Each report is run once on a bad input and must fail with the line named.
FAILS_BUILD := $(REPORTS_BUILD)/fails

# $(call must_fail,COMMAND,LOG,LINE)
define must_fail
if $(1) > $(2) 2>&1; then echo "passed on a bad input, log in $(2)"; exit 1; fi; \
grep -q '$(3)' $(2) || { echo "failed without '$(3)', log in $(2)"; exit 1; }; \
grep -h '$(3)' $(2)
endef

reports-fails:  ## show each report failing on a bad input
	@mkdir -p $(FAILS_BUILD)
	@echo "flat timing with no parasitics for u_slice2"
	@$(call must_fail,$(MAKE) --no-print-directory flat-timing REPORTS_BUILD=$(FAILS_BUILD) \
	    FLAT_SLICE_SPEFS="$(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FAILS_BUILD)/missing.spef $(FLAT_SLICE_SPEF)",$(FAILS_BUILD)/flat_timing.out,flat FAIL missing input $(FAILS_BUILD)/missing.spef)
	@echo "flat timing with parasitics of no net for u_slice2 ($(FLAT_NO_NETS))"
	@$(call must_fail,$(MAKE) --no-print-directory flat-timing REPORTS_BUILD=$(FAILS_BUILD) \
	    FLAT_SLICE_SPEFS="$(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_NO_NETS) $(FLAT_SLICE_SPEF)",$(FAILS_BUILD)/flat_timing_no_nets.out,flat FAIL u_slice2 has [0-9]* loaded drivers without parasitics)
	@echo "clock report with u_slice2 left unlinked ($(FLAT_UNLINKED))"
	@sed -f $(FLAT_UNLINKED) $(FLAT_TOP_NETLIST) > $(FAILS_BUILD)/pdsc_top_unlinked.v
	@$(call must_fail,$(MAKE) --no-print-directory clock-report REPORTS_BUILD=$(FAILS_BUILD) \
	    FLAT_TOP_NETLIST=$(FAILS_BUILD)/pdsc_top_unlinked.v,$(FAILS_BUILD)/clock_report.out,flat FAIL link of pdsc_top)
	@echo "layout report with the slice's database in place of the top's"
	@$(call must_fail,$(MAKE) --no-print-directory layout-report REPORTS_BUILD=$(FAILS_BUILD) \
	    LAYOUT_TOP_FINAL=$(LAYOUT_SLICE_FINAL),$(FAILS_BUILD)/layout_report.out,layout FAIL pdsc_top final .* holds pdsc_slice)

FLAT_UNLINKED := tests/cases/flat_unlinked.sed
FLAT_NO_NETS  := tests/cases/flat_no_nets.spef

# ---------------------------------------------------------------- nested SRAMs
# The top's deck markers of the M4 rules that lie on the abstract of an SRAM
# inside a slice copy, held to the test that the slice's own run applies
# (scripts/nested_markers.py). It reads the marker list of the top's last
# sign-off run.
NESTED_VIOLATIONS ?= $(BUILD)/signoff/pdsc_top/drc/violations.txt
NESTED_RULES      ?= M4.W.3,M4.S.2
NESTED_LEFS        = $(BUILD)/pdsc_slice/pdsc_slice.lef \
    $(foreach ram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)
NESTED_BAD        := tests/cases/nested_bad.txt

nested-markers:  ## the top's M4 deck markers on the SRAM abstracts inside the slices
	@mkdir -p $(REPORTS_BUILD)
	@python3 scripts/nested_markers.py $(NESTED_VIOLATIONS) $(BUILD)/pdsc_top/final.def \
	    $(BUILD)/pdsc_slice/final.def $(NESTED_LEFS) --rules $(NESTED_RULES) | tee $(REPORTS_BUILD)/nested_markers.rpt

nested-markers-fails:  ## show the nested-marker check failing on a marker away from every SRAM
	@mkdir -p $(FAILS_BUILD)
	@echo "nested markers with a marker in the spine ($(NESTED_BAD))"
	@$(call must_fail,$(MAKE) --no-print-directory nested-markers REPORTS_BUILD=$(FAILS_BUILD) \
	    NESTED_VIOLATIONS=$(NESTED_BAD) NESTED_RULES=M4.W.3,$(FAILS_BUILD)/nested_markers.out,lies on no SRAM abstract inside a slice)

# ---------------------------------------------------------------- breakdown
# Placed cells, area and power of each level by class, from both netlists,
# the LEFs and the power table of the level's last sign-off run. Hold
# classes come from the rows of make hold-classes where they exist.
BREAKDOWN_LEVELS  ?= pdsc_slice pdsc_top
BREAKDOWN_OPTIONS ?=
BREAKDOWN_ARGS     = --build $(BUILD) --levels $(BREAKDOWN_LEVELS) --lef $(KIT_LEFS) \
    $(if $(filter pdsc_top,$(BREAKDOWN_LEVELS)),--block-lef $(BUILD)/pdsc_slice/pdsc_slice.lef) \
    --config-dir signoff --hold-dir $(HOLD_BUILD) $(BREAKDOWN_OPTIONS)
BREAKDOWN_INPUTS   = $(foreach level,$(BREAKDOWN_LEVELS),$(BUILD)/$(level)/synth.v $(BUILD)/$(level)/final.v \
    $(BUILD)/signoff/$(level)/power/instances.tsv $(BUILD)/signoff/$(level)/report.json) \
    $(wildcard $(foreach level,$(BREAKDOWN_LEVELS),$(HOLD_BUILD)/hold_classes_$(level).rows))
BREAKDOWN_UNKNOWN   := tests/cases/breakdown_unknown.tsv
BREAKDOWN_UNCLASSED := tests/cases/breakdown_unclassed.sed

breakdown:  ## placed cells, area and power of both levels by class
	@mkdir -p $(REPORTS_BUILD)
	@python3 scripts/breakdown.py $(BREAKDOWN_ARGS) > $(REPORTS_BUILD)/breakdown.rows
	@$(call report_head,$(REPORTS_BUILD)/breakdown.rpt,$(BREAKDOWN_INPUTS))
	@cat $(REPORTS_BUILD)/breakdown.rows >> $(REPORTS_BUILD)/breakdown.rpt
	@cat $(REPORTS_BUILD)/breakdown.rpt

breakdown-fails:  ## show the breakdown failing on a bad power table, a missing one and an unknown cell
	@mkdir -p $(FAILS_BUILD)
	@echo "breakdown with a power row of no instance ($(BREAKDOWN_UNKNOWN))"
	@$(call must_fail,$(MAKE) --no-print-directory breakdown REPORTS_BUILD=$(FAILS_BUILD) BREAKDOWN_LEVELS=pdsc_slice \
	    BREAKDOWN_OPTIONS="--power pdsc_slice=$(BREAKDOWN_UNKNOWN)",$(FAILS_BUILD)/breakdown_unknown.out,instance u_lbuf.u_ram4.u_macro is not in the routed netlist)
	@echo "breakdown with no power table"
	@$(call must_fail,$(MAKE) --no-print-directory breakdown REPORTS_BUILD=$(FAILS_BUILD) BREAKDOWN_LEVELS=pdsc_slice \
	    BREAKDOWN_OPTIONS="--power pdsc_slice=$(FAILS_BUILD)/missing.tsv",$(FAILS_BUILD)/breakdown_missing.out,breakdown FAIL pdsc_slice missing input $(FAILS_BUILD)/missing.tsv)
	@echo "breakdown with a repair buffer renamed out of every class ($(BREAKDOWN_UNCLASSED))"
	@sed -f $(BREAKDOWN_UNCLASSED) $(BUILD)/pdsc_slice/final.v > $(FAILS_BUILD)/pdsc_slice_unclassed.v
	@$(call must_fail,$(MAKE) --no-print-directory breakdown REPORTS_BUILD=$(FAILS_BUILD) BREAKDOWN_LEVELS=pdsc_slice \
	    BREAKDOWN_OPTIONS="--final pdsc_slice=$(FAILS_BUILD)/pdsc_slice_unclassed.v",$(FAILS_BUILD)/breakdown_unclassed.out,instance stray[0-9]* (.*) fits no class)

# ---------------------------------------------------------------- views
# Netlist and parasitics of a saved database, for development on a level
# whose final views are missing: make extract-views VIEWS_DB=... VIEWS_LEVEL=...
VIEWS_DB    ?=
VIEWS_LEVEL ?= pdsc_slice
VIEWS_BUILD ?= $(REPORTS_BUILD)/views

extract-views:  ## netlist and SPEF of VIEWS_DB, extracted when routed, else estimated
	@test -n "$(VIEWS_DB)" || { echo "name the database in VIEWS_DB"; exit 1; }
	@mkdir -p $(VIEWS_BUILD)
	@$(call report_run,LEVEL=$(VIEWS_LEVEL) BUILD_DIR=$(VIEWS_BUILD) THREADS=$(REPORTS_THREADS) SLICE_DIR=$(BUILD)/pdsc_slice \
	    DB=$(VIEWS_DB) VIEWS=$(VIEWS_BUILD) NAME=$(VIEWS_LEVEL),scripts/extract_views.tcl,$(VIEWS_BUILD)/$(VIEWS_LEVEL).log)
	@grep -h '^extract_views' $(VIEWS_BUILD)/$(VIEWS_LEVEL).log
