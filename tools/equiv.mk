# ============================================================================
# equiv.mk : eqcheck proofs of the netlists against the RTL
# ============================================================================

.PHONY: equiv equiv-synth equiv-place equiv-final equiv-fails

EQUIV_BUILD        := $(BUILD)/equiv
EQUIV_LEVELS       := pdsc_slice pdsc_top
EQUIV_WALL         ?= 1200
EQUIV_JOB          := python3 tools/equiv_job.py

# The specification's shortest reset, 8 cycles of clk, is held before any
# output counts, so the check claims nothing about a shorter one.
EQUIV_RESET_CYCLES := 8

# The slice's RTL leaves values open (unique cases without a default, reads
# past the end of the three-entry word arrays of pdsc_lbuf), which no reset
# state reaches. The checker finds no proof of that within 20 minutes, so
# any netlist value passes at those points of the slice.
EQUIV_X_OPEN       := pdsc_slice

# A netlist given as NETLIST=FILE is proved alone; its level is read from
# its modules unless EQUIV_LEVEL names it.
NETLIST            ?=
EQUIV_LEVEL        ?= $(if $(NETLIST),$(firstword $(shell grep -ohE '^\s*module\s+pdsc_(top|slice)\b' $(NETLIST) 2>/dev/null \
                        | awk '{print $$2}' | sort -r)))

# ---------------------------------------------------------------- targets
# Each level's last netlist: the routed one once it stands, else the
# synthesized and the placed ones.
equiv_kinds = $(if $(wildcard $(BUILD)/$(1)/final.v),final,synth place)

ifneq ($(NETLIST),)
equiv: $(if $(EQUIV_LEVEL),$(EQUIV_BUILD)/$(EQUIV_LEVEL)/given/pass,equiv-no-level)  ## prove NETLIST, or each level's last netlist, equal to the RTL
else
equiv: $(foreach level,$(EQUIV_LEVELS),$(foreach kind,$(call equiv_kinds,$(level)),$(EQUIV_BUILD)/$(level)/$(kind)/pass))
endif
	@cat $^

.PHONY: equiv-no-level
equiv-no-level:
	@echo "equiv: FAIL NETLIST=$(NETLIST) is missing or holds neither module pdsc_top nor pdsc_slice"; exit 1

equiv-synth: $(foreach level,$(EQUIV_LEVELS),$(EQUIV_BUILD)/$(level)/synth/pass)  ## prove both synthesized netlists
	@cat $^

equiv-place: $(foreach level,$(EQUIV_LEVELS),$(EQUIV_BUILD)/$(level)/place/pass)  ## prove both placed netlists
	@cat $^

equiv-final: $(foreach level,$(EQUIV_LEVELS),$(EQUIV_BUILD)/$(level)/final/pass)  ## prove both routed netlists
	@cat $^

# One proof at a time, each at EQUIV_THREADS
.NOTPARALLEL: equiv equiv-synth equiv-place equiv-final

# ---------------------------------------------------------------- level inputs
# $(call equiv_level,LEVEL) gives each level its hints, references and proofs
define equiv_level

# Hint synthesis with inner stages
$(EQUIV_BUILD)/$(1)/hints.stamp: FORCE
	@scripts/stamp.sh $$@ "$$(call tool_version,SYNTH) top=$(1) macros=$$($(1)_MACROS) blocks=$$($(1)_BLOCKS) effort=$$(SYNTH_EFFORT)" \
	    $$($(1)_RTL) $$(call level_sdc,$(1)) tools/synth.tcl tools/tools.mk tools/equiv.mk

$(EQUIV_BUILD)/$(1)/synth/stages/hints.lec: $(EQUIV_BUILD)/$(1)/hints.stamp
	@echo "synthesis of $(1) with its stages for the proof hints, log in $$(@D)/../synth.log"
	@rm -rf $(EQUIV_BUILD)/$(1)/synth
	@mkdir -p $(EQUIV_BUILD)/$(1)/synth
	@$$(SYNTH) tools/synth.tcl top $(1) files "$$($(1)_RTL)" sdc $$($(1)_SDC) out $(EQUIV_BUILD)/$(1)/synth \
	    libdir $$(LIB_DIR) macros "$$($(1)_MACROS)" blackbox "$$($(1)_BLOCKS)" reset rst_n \
	    sdc_dir $$(SYNTH_SDC_DIR) threads $$(EQUIV_THREADS) effort $$(SYNTH_EFFORT) \
	    stages $(EQUIV_BUILD)/$(1)/synth/stages \
	    > $(EQUIV_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -n 20 $(EQUIV_BUILD)/$(1)/synth/synth.log; exit 1; }
	@test -s $$@ || { echo "equiv: FAIL synthesis wrote no $$@"; exit 1; }
	@if cmp -s $(EQUIV_BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v; then \
	    echo "equiv: the hint run of $(1) gives the netlist of $(BUILD)/$(1)/synth.v"; \
	else echo "equiv: the hint run of $(1) differs from $(BUILD)/$(1)/synth.v, which is older or missing"; fi

# References with and without scan_out
$(EQUIV_BUILD)/$(1)/ref.stamp: FORCE
	@scripts/stamp.sh $$@ "$$(call tool_version,SYNTH) top=$(1) blocks=$$($(1)_BLOCKS)" \
	    $$($(1)_RTL) $$(LIBS_SS) $$(call macro_libs,$$($(1)_MACROS)) tools/equiv.mk

$(EQUIV_BUILD)/$(1)/ref/ref.v: $(EQUIV_BUILD)/$(1)/ref.stamp
	@mkdir -p $(EQUIV_BUILD)/$(1)/ref $(EQUIV_BUILD)/$(1)/ref_scan
	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(LIBS_SS) $$(call macro_libs,$$($(1)_MACROS))) \
	    $$(addprefix --blackbox ,$$($(1)_BLOCKS)) --threads $$(EQUIV_THREADS) \
	    --findings $(EQUIV_BUILD)/$(1)/ref/findings.txt -o $(EQUIV_BUILD)/$(1)/ref/ref.v $$($(1)_RTL) \
	    > $(EQUIV_BUILD)/$(1)/ref/ref.log 2>&1 || { tail -n 20 $(EQUIV_BUILD)/$(1)/ref/ref.log; exit 1; }
	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(LIBS_SS) $$(call macro_libs,$$($(1)_MACROS))) \
	    $$(addprefix --blackbox ,$$($(1)_BLOCKS)) --threads $$(EQUIV_THREADS) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/$(1)/ref_scan/findings.txt -o $(EQUIV_BUILD)/$(1)/ref_scan/ref.v $$($(1)_RTL) \
	    > $(EQUIV_BUILD)/$(1)/ref_scan/ref.log 2>&1 || { tail -n 20 $(EQUIV_BUILD)/$(1)/ref_scan/ref.log; exit 1; }
	@if grep -q 'remove-port names no output' $(EQUIV_BUILD)/$(1)/ref_scan/ref.log; then \
	    echo "equiv: FAIL the reference of $(1) kept scan_out"; exit 1; fi
	@grep '^x ' $(EQUIV_BUILD)/$(1)/ref/findings.txt | sed 's/^/equiv: open value in the RTL of $(1): /' || true

# Placed netlist from its database
$(EQUIV_BUILD)/$(1)/place.stamp: FORCE
	@test -f $(BUILD)/$(1)/2_place.odb || { echo "equiv: FAIL no placed database $(BUILD)/$(1)/2_place.odb"; exit 1; }
	@scripts/stamp.sh $$@ "$$(call tool_version,PNR)" $(BUILD)/$(1)/2_place.odb scripts/netlist_from_db.tcl

$(EQUIV_BUILD)/$(1)/place.v: $(EQUIV_BUILD)/$(1)/place.stamp
	@THREADS=1 DB=$(BUILD)/$(1)/2_place.odb NETLIST=$$@ $$(PNR) -no_init -no_splash -exit -threads 1 \
	    scripts/netlist_from_db.tcl > $(EQUIV_BUILD)/$(1)/place.log 2>&1 || { tail -n 20 $(EQUIV_BUILD)/$(1)/place.log; exit 1; }

$(call equiv_proof,$(1),synth,$(BUILD)/$(1)/synth.v)
$(call equiv_proof,$(1),place,$(EQUIV_BUILD)/$(1)/place.v)
$(call equiv_proof,$(1),final,$(BUILD)/$(1)/final.v)
$(call equiv_proof,$(1),given,$(NETLIST))

.PRECIOUS: $(EQUIV_BUILD)/$(1)/hints.stamp $(EQUIV_BUILD)/$(1)/ref.stamp $(EQUIV_BUILD)/$(1)/place.stamp
endef

# ---------------------------------------------------------------- one proof
# $(call equiv_proof,LEVEL,KIND,NETLIST) proves one netlist. The checker
# runs in the level's folder, since it refuses inputs in its own folder
# and paths through symbolic links.
define equiv_proof
$(EQUIV_BUILD)/$(1)/$(2)/input.stamp: FORCE $(if $(filter place,$(2)),$(EQUIV_BUILD)/$(1)/place.v)
	@test -n "$(3)" -a -f "$(3)" || { echo "equiv: FAIL no netlist '$(3)' for $(1) $(2)"; exit 1; }
	@scripts/stamp.sh $$@ "$$(call tool_version,EQUIV) threads=$$(EQUIV_THREADS) wall=$$(EQUIV_WALL)" \
	    $(3) tools/equiv_job.py tools/equiv.mk

$(EQUIV_BUILD)/$(1)/$(2)/pass: $(EQUIV_BUILD)/$(1)/$(2)/input.stamp \
    $(EQUIV_BUILD)/$(1)/synth/stages/hints.lec $(EQUIV_BUILD)/$(1)/ref/ref.v
	@rm -f $$@ $$(@D)/report.json
	@$$(EQUIV_JOB) prepare --netlist $(3) --level $(1) --out $$(@D)/net.v --facts $$(@D)/facts.json
	@$$(EQUIV_JOB) job --workdir $(EQUIV_BUILD)/$(1) --facts $$(@D)/facts.json --netlist $(2)/net.v \
	    --ref ref/ref.v --scan-ref ref_scan/ref.v --hints synth/stages \
	    --libs $$(abspath $$(LIBS_SS) $$(call macro_libs,$$($(1)_MACROS))) --x-open $$(EQUIV_X_OPEN) \
	    --reset-cycles $$(EQUIV_RESET_CYCLES) --threads $$(EQUIV_THREADS) --wall $$(EQUIV_WALL) \
	    --report $(2)/report.json --log $(2)/eqcheck.log --job $$(@D)/job.yaml
	@echo "equivalence of $(1) $(2) at $$(EQUIV_THREADS) threads, log in $$(@D)/run.log"
	@cd $(EQUIV_BUILD)/$(1) && { time timeout $$$$(( $$(EQUIV_WALL) + 300 )) $$(EQUIV_RUN) $(2)/job.yaml; } \
	    > $(2)/run.log 2>&1; status=$$$$?; cd $$(CURDIR); \
	    $$(EQUIV_JOB) verdict --report $$(@D)/report.json --name "$(1) $(2)" --status $$$$status | tee $$@.new
	@mv $$@.new $$@

.PRECIOUS: $(EQUIV_BUILD)/$(1)/$(2)/input.stamp
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

# ---------------------------------------------------------------- failing case
# A copy of the slice's synthesized netlist with the gate that drives
# px_ready turned from NOR2 into NAND2 must be found different.
EQUIV_BAD     := tests/cases/equiv_bad/px_ready.sed
EQUIV_BAD_DIR := $(EQUIV_BUILD)/pdsc_slice/bad

equiv-fails: $(EQUIV_BUILD)/pdsc_slice/synth/stages/hints.lec $(EQUIV_BUILD)/pdsc_slice/ref/ref.v  ## show that the proof fails on a changed gate
	@test -f $(BUILD)/pdsc_slice/synth.v || { echo "equiv: FAIL no netlist $(BUILD)/pdsc_slice/synth.v"; exit 1; }
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)
	@sed -f $(EQUIV_BAD) $(BUILD)/pdsc_slice/synth.v > $(EQUIV_BAD_DIR)/edited.v
	@changed=$$(diff $(BUILD)/pdsc_slice/synth.v $(EQUIV_BAD_DIR)/edited.v | grep -c '^>'); \
	    if [ "$$changed" != 1 ]; then echo "equiv: FAIL $(EQUIV_BAD) changed $$changed lines, not one"; exit 1; fi
	@diff $(BUILD)/pdsc_slice/synth.v $(EQUIV_BAD_DIR)/edited.v | sed 's/^/equiv: edit /' || true
	@$(EQUIV_JOB) prepare --netlist $(EQUIV_BAD_DIR)/edited.v --level pdsc_slice --out $(EQUIV_BAD_DIR)/net.v \
	    --facts $(EQUIV_BAD_DIR)/facts.json
	@$(EQUIV_JOB) job --workdir $(EQUIV_BUILD)/pdsc_slice --facts $(EQUIV_BAD_DIR)/facts.json --netlist bad/net.v \
	    --ref ref/ref.v --scan-ref ref_scan/ref.v --hints synth/stages \
	    --libs $(abspath $(LIBS_SS) $(call macro_libs,$(pdsc_slice_MACROS))) --x-open $(EQUIV_X_OPEN) \
	    --reset-cycles $(EQUIV_RESET_CYCLES) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
	    --report bad/report.json --log bad/eqcheck.log --job $(EQUIV_BAD_DIR)/job.yaml
	@echo "equivalence of the edited slice netlist at $(EQUIV_THREADS) threads, log in $(EQUIV_BAD_DIR)/run.log"
	@cd $(EQUIV_BUILD)/pdsc_slice && { time timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV_RUN) bad/job.yaml; } \
	    > bad/run.log 2>&1; status=$$?; cd $(CURDIR); \
	    $(EQUIV_JOB) verdict --report $(EQUIV_BAD_DIR)/report.json --name "pdsc_slice edited" --status $$status --expect different
	@grep -h 'diagnosis' $(EQUIV_BAD_DIR)/run.log | head -n 4
