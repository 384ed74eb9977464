# ============================================================================
# netlist_sim.mk : four-state reset run and scan shift simulation
# ============================================================================

include tools/netsim.mk

.PHONY: xcheck xcheck-netlist xcheck-fails scan-sim scan-sim-fails scan-netlists netsim-cells

NETSIM       := $(BUILD)/netsim
NETSIM_WALL  ?= 1800
KIT_MODELS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
    $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))

# ---------------------------------------------------------------- cell models
# The kit's models carry RVT names, and the netlists use LVT and SLVT cells
# of the same function, so each model is renamed once for each flavour.
# Every flip-flop and latch output gets a clock-to-output delay of
# CLOCK_TO_Q ns, with a folder for each value. The clock tree is zero-delay
# in these runs, so without it the order of updates within one time step
# would decide what a flop behind a deeper clock branch captures.
CLOCK_TO_Q   ?= 0.05
NETSIM_VTS   := L SL
CELLS        := $(NETSIM)/cells/$(CLOCK_TO_Q)

netsim-cells: $(CELLS)/models.f

$(CELLS)/models.f: $(KIT_MODELS) tb/netlist_sim.mk
	@[ -n "$(KIT_MODELS)" ] || { echo "netsim: no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@.tmp
	@for model in $(KIT_MODELS); do for vt in $(NETSIM_VTS); do \
	    copy=$(@D)/$$(basename $$model .v)_$$vt.v; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #($(CLOCK_TO_Q)) (\2, \3);/' \
	        $$model > $$copy; \
	    echo $$copy >> $@.tmp; \
	done; done
	@grep -q 'ICGx1_ASAP7_75t_L' $$(cat $@.tmp) || { echo "netsim: no clock gate model"; exit 1; }
	@mv $@.tmp $@

# ---------------------------------------------------------------- four-state run
# pdsc_top from the design's file list, the macro models and the clock gate
# cell. XCHECK_EDIT names a sed script NAME.sed that is run on a copy of the
# RTL file NAME.sv, under the build folder.
XCHECK_EDIT  ?=
XCHECK_BAD   := tests/cases/xcheck_bad/pdsc_pix_rx.sed
XCHECK_DIR   := $(NETSIM)/$(if $(XCHECK_EDIT),xcheck_edit,xcheck)
XCHECK_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pdsc_top.json"))["files"]))')

# $(call xcheck_run,DIR,WHAT) runs the bench from DIR/files.f
define xcheck_run
echo "xcheck: four-state run of $(2), log in $(1)/xcheck.log"; \
timeout $(NETSIM_WALL) $(call sim_bench,xcheck_tb,$(1)/files.f) > $(1)/xcheck.log 2>&1; \
status=$$?; \
grep '^xcheck: ' $(1)/xcheck.log; \
if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS$$' $(1)/xcheck.log; then \
    echo "xcheck: FAILED with exit status $$status"; tail -n 20 $(1)/xcheck.log; exit 1; \
fi
endef

xcheck: $(CELLS)/models.f  ## four-state run of pdsc_top: no control output unknown after reset
	@[ -n "$(XCHECK_RTL)" ] || { echo "xcheck: no RTL files in designs/pdsc_top.json"; exit 1; }
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@files="$(XCHECK_RTL)"; \
	if [ -n "$(XCHECK_EDIT)" ]; then \
	    name=$$(basename $(XCHECK_EDIT) .sed); \
	    original=$$(printf '%s\n' $$files | grep "/$$name\.sv$$"); \
	    [ $$(printf '%s\n' $$original | grep -c .) -eq 1 ] || { echo "xcheck: no single RTL file $$name.sv"; exit 1; }; \
	    sed -f $(XCHECK_EDIT) $$original > $(XCHECK_DIR)/$$name.sv; \
	    ! cmp -s $$original $(XCHECK_DIR)/$$name.sv || { echo "xcheck: $(XCHECK_EDIT) changes nothing"; exit 1; }; \
	    echo "xcheck: $$original edited by $(XCHECK_EDIT)"; \
	    files=$$(printf '%s\n' $$files | sed "s#^$$original\$$#$(XCHECK_DIR)/$$name.sv#"); \
	fi; \
	printf '%s\n' $$files $(MACRO_MODELS) $$(grep '_SEQ_.*_L\.v$$' $(CELLS)/models.f) tb/xcheck_tb.sv \
	    > $(XCHECK_DIR)/files.f
	@$(call xcheck_run,$(XCHECK_DIR),pdsc_top)

# The same bench on the netlists of both levels, from X through the kit's
# cell models
XCHECK_NETLIST_DIR := $(NETSIM)/xcheck_netlist

xcheck-netlist: $(CELLS)/models.f  ## the four-state run on the slice and top netlists
	@for netlist in $(SCAN_SLICE) $(SCAN_TOP); do \
	    [ -f $$netlist ] || { echo "xcheck: no netlist $$netlist"; exit 1; }; done
	@rm -rf $(XCHECK_NETLIST_DIR) && mkdir -p $(XCHECK_NETLIST_DIR)
	@printf '%s\n' $$(cat $(CELLS)/models.f) $(MACRO_MODELS) $(SCAN_SLICE) $(SCAN_TOP) tb/xcheck_tb.sv \
	    > $(XCHECK_NETLIST_DIR)/files.f
	@$(call xcheck_run,$(XCHECK_NETLIST_DIR),the netlists $(SCAN_SLICE) and $(SCAN_TOP))

# Passes only when the check fails on the broken copy, and for the reason
# that the copy plants
xcheck-fails:  ## show that the four-state check fails on a missing reset
	@if $(MAKE) --no-print-directory xcheck XCHECK_EDIT=$(XCHECK_BAD) > $(NETSIM)/xcheck_fails.log 2>&1; then \
	    echo "xcheck-fails: the check passed on $(XCHECK_BAD)"; exit 1; fi
	@grep -q 'control output unknown' $(NETSIM)/xcheck_edit/xcheck.log \
	    || { echo "xcheck-fails: the check failed, but not on an unknown control output"; \
	         tail -n 20 $(NETSIM)/xcheck_fails.log; exit 1; }
	@grep -m 1 'control output unknown' $(NETSIM)/xcheck_edit/xcheck.log
	@echo "xcheck-fails: the check fails on $(XCHECK_BAD), as it must"

# ---------------------------------------------------------------- netlists
# Netlists of the placed databases, for the scan run before routing lands:
# make scan-netlists, then make scan-sim NETLIST_DIR=build/netsim/netlists
SCAN_STAGE   ?= 2_place

scan-netlists:  ## netlists of both levels from the SCAN_STAGE databases, for scan-sim
	@mkdir -p $(NETSIM)/netlists
	@for level in pdsc_slice pdsc_top; do \
	    [ -f $(BUILD)/$$level/$(SCAN_STAGE).odb ] || { echo "scan: no $(BUILD)/$$level/$(SCAN_STAGE).odb"; exit 1; }; \
	    THREADS=$(SIM_BUILD_THREADS) DB=$(BUILD)/$$level/$(SCAN_STAGE).odb NETLIST=$(NETSIM)/netlists/$$level.v \
	        $(PNR) -no_init -no_splash -exit -threads $(SIM_BUILD_THREADS) scripts/netlist_from_db.tcl \
	        > $(NETSIM)/netlists/$$level.log 2>&1 || { tail -n 20 $(NETSIM)/netlists/$$level.log; exit 1; }; \
	    echo "scan: $(NETSIM)/netlists/$$level.v from $(SCAN_STAGE).odb"; \
	done

# ---------------------------------------------------------------- scan shift
# Chains are traced through each netlist for their lengths and inversions.
# The slice's table then carries the top's trace through u_slice0 to
# u_slice3, and the simulation shifts every chain of a level at once.
NETLIST_DIR  ?=
SCAN_SLICE   ?= $(if $(NETLIST_DIR),$(NETLIST_DIR)/pdsc_slice.v,$(BUILD)/pdsc_slice/final.v)
SCAN_TOP     ?= $(if $(NETLIST_DIR),$(NETLIST_DIR)/pdsc_top.v,$(BUILD)/pdsc_top/final.v)
SCAN_DIR     := $(NETSIM)/scan
SCAN_ROUTES  := --route 0:7=u_slice0 --route 8:15=u_slice1 --route 16:23=u_slice2 --route 24:31=u_slice3

# $(call scan_trace,LEVEL,NETLIST,CHAINS,OPTIONS,DIR)
define scan_trace
python3 scripts/scan_chains.py $(2) --module $(1) --chains $(3) $(4) \
    --table $(5)/$(1).chains --report $(5)/$(1).report
endef

# $(call scan_run,LEVEL,NETLISTS,DEFINES,TABLE,DIR)
define scan_run
printf '%s\n' $$(cat $(CELLS)/models.f) $(MACRO_MODELS) $(2) tb/scan_tb.sv > $(5)/$(1).f; \
echo "scan: shift simulation of $(1), log in $(5)/$(1).log"; \
timeout $(NETSIM_WALL) $(call sim_bench,scan_tb,$(5)/$(1).f,$(3),+chains=$(4)) > $(5)/$(1).log 2>&1; \
status=$$?; \
grep -E '^scan: (PASS|FAIL)' $(5)/$(1).log; \
[ $$status -eq 0 ] && grep -q '^scan: PASS' $(5)/$(1).log
endef

scan-sim: $(CELLS)/models.f  ## scan shift through every chain of both levels' netlists
	@for netlist in $(SCAN_SLICE) $(SCAN_TOP); do \
	    [ -f $$netlist ] || { echo "scan: no netlist $$netlist"; exit 1; }; done
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call scan_trace,pdsc_slice,$(SCAN_SLICE),8,,$(SCAN_DIR))
	@$(call scan_trace,pdsc_top,$(SCAN_TOP),36,--block pdsc_slice=$(SCAN_DIR)/pdsc_slice.chains $(SCAN_ROUTES),$(SCAN_DIR))
	@$(call scan_run,pdsc_slice,$(SCAN_SLICE),,$(SCAN_DIR)/pdsc_slice.chains,$(SCAN_DIR)) \
	    || { echo "scan: pdsc_slice FAILED"; tail -n 20 $(SCAN_DIR)/pdsc_slice.log; exit 1; }
	@$(call scan_run,pdsc_top,$(SCAN_SLICE) $(SCAN_TOP),SCAN_TOP,$(SCAN_DIR)/pdsc_top.chains,$(SCAN_DIR)) \
	    || { echo "scan: pdsc_top FAILED"; tail -n 20 $(SCAN_DIR)/pdsc_top.log; exit 1; }

# The broken copy must fail the trace, and is then shifted against the
# chain table of the intact netlist. The target passes only when that
# simulation finishes and fails.
SCAN_BROKEN  := tests/cases/scan_broken/pdsc_slice.sed
BROKEN_DIR   := $(NETSIM)/scan_broken

scan-sim-fails: $(CELLS)/models.f  ## show that the scan simulation fails on a cut chain
	@[ -f $(SCAN_SLICE) ] || { echo "scan: no netlist $(SCAN_SLICE)"; exit 1; }
	@rm -rf $(BROKEN_DIR) && mkdir -p $(BROKEN_DIR)
	@$(call scan_trace,pdsc_slice,$(SCAN_SLICE),8,,$(BROKEN_DIR))
	@sed -f $(SCAN_BROKEN) $(SCAN_SLICE) > $(BROKEN_DIR)/pdsc_slice.v
	@! cmp -s $(SCAN_SLICE) $(BROKEN_DIR)/pdsc_slice.v || { echo "scan-sim-fails: $(SCAN_BROKEN) changes nothing"; exit 1; }
	@diff $(SCAN_SLICE) $(BROKEN_DIR)/pdsc_slice.v | grep '^[<>]' || true
	@mkdir -p $(BROKEN_DIR)/trace
	@if $(call scan_trace,pdsc_slice,$(BROKEN_DIR)/pdsc_slice.v,8,,$(BROKEN_DIR)/trace); then \
	    echo "scan-sim-fails: the trace passed on $(SCAN_BROKEN)"; exit 1; fi
	@if $(call scan_run,pdsc_slice,$(BROKEN_DIR)/pdsc_slice.v,,$(BROKEN_DIR)/pdsc_slice.chains,$(BROKEN_DIR)); then \
	    echo "scan-sim-fails: the simulation passed on $(SCAN_BROKEN)"; exit 1; fi
	@grep -q '^scan: FAIL' $(BROKEN_DIR)/pdsc_slice.log \
	    || { echo "scan-sim-fails: the simulation did not finish"; tail -n 20 $(BROKEN_DIR)/pdsc_slice.log; exit 1; }
	@grep -E '^scan: chain .* mismatches +[1-9]' $(BROKEN_DIR)/pdsc_slice.log
	@echo "scan-sim-fails: the simulation fails on $(SCAN_BROKEN), as it must"
