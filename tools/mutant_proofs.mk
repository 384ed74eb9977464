# ============================================================================
# mutant_proofs.mk : proofs of the top's surviving mutants
# ============================================================================

.PHONY: mutant-proofs mutant-proofs-fails mutant-proof-109

MUTANT_BUILD    ?= $(BUILD)/mutants
MUTANT_WALL     ?= 900
MUTANT_PERIOD   := 680
MUTANT_PLACES   := $(shell seq 0 23)

MUTANT_PROOF     = python3 tools/mutant_proof.py --synth '$(SYNTH)' --equiv '$(EQUIV)' \
	--threads $(EQUIV_THREADS) --wall $(MUTANT_WALL) --period $(MUTANT_PERIOD) \
	--libs $(abspath $(LIBS_SS) $(call macro_libs,$(pdsc_slice_MACROS)))

# ---------------------------------------------------------------- designs
# The clamps and the quantizer count are proved on their own module, from
# the reset of that module, which the slice holds for 8 cycles or more.
MUTANT_COMMON   := rtl/common/pdsc_pkg.sv rtl/common/pdsc_clkgate.sv
MUTANT_RECON    := --top pdsc_recon --rtl $(MUTANT_COMMON) rtl/slice/pdsc_recon.sv \
	--target rtl/slice/pdsc_recon.sv --reset rst=1 --reset-cycles 8
MUTANT_RATE     := --top pdsc_rate_ctl --rtl $(MUTANT_COMMON) rtl/slice/pdsc_rate_ctl.sv \
	--target rtl/slice/pdsc_rate_ctl.sv --reset rst=1 --reset-cycles 8

# ---------------------------------------------------------------- proofs
mutant_17        := $(MUTANT_RATE) --patch tests/cases/mutant_17.sed
mutant_31        := $(MUTANT_RECON) --patch tests/cases/mutant_31.sed
$(foreach place,$(MUTANT_PLACES),\
	$(eval mutant_28.$(place) := $(MUTANT_RECON) --patch tests/cases/mutant_28.sed --define MUTANT_PLACE=$(place)))

MUTANT_PROVED   := 17 $(addprefix 28.,$(MUTANT_PLACES)) 31

# Mutant 109 differs from the RTL in registers that are read only some
# cycles later, which the checker did not relate. It is taken instead as a
# property of the slice (scripts/mutant_formal.py), for every stream whose
# frames hold MUTANT_FRAME pixel beats or more, in two stages: the frame
# rule, then the rest with the rule given. The failing case keeps only the
# property on the outputs and must break it for frames of MUTANT_FRAME_BAD
# beats. The second stage takes about 35 minutes (k-induction passed in
# 2,119 s on 2026-12-25), so mutant-proof-109 stands apart from
# mutant-proofs and from the landing's checks.
MUTANT_FRAME        := 16
MUTANT_FRAME_BAD    := 4
MUTANT_FORMAL_WALL  ?= 3600
MUTANT_FORMAL        = python3 scripts/mutant_formal.py --rtl $(pdsc_slice_RTL) --wall $(MUTANT_FORMAL_WALL) \
	--engine 'abc pdr' --engine 'smtbmc yices'
MUTANT_FORMAL_INPUTS = scripts/mutant_formal.py tools/mutant_proofs.mk tests/cases/mutant_109.sed \
	tests/cases/mutant_109_shadow.sed tests/cases/mutant_109_formal.sv tests/cases/mutant_109_boxes.v \
	$(pdsc_slice_RTL)

# ---------------------------------------------------------------- failing cases
# Each proof setting must find a difference in a mutant that matters.
mutant_recon_bad := $(MUTANT_RECON) --patch tests/cases/mutant_recon_bad.sed
mutant_rate_bad  := $(MUTANT_RATE) --patch tests/cases/mutant_rate_ctl_bad.sed

MUTANT_FAILING  := recon_bad rate_bad 109_short

# ---------------------------------------------------------------- targets
mutant-proofs: $(foreach name,$(MUTANT_PROVED),$(MUTANT_BUILD)/$(name)/pass)  ## prove the surviving mutants equal to the RTL
	@cat $^

mutant-proofs-fails: $(foreach name,$(MUTANT_FAILING),$(MUTANT_BUILD)/$(name)/pass)  ## show that the mutant proofs find a real difference
	@cat $^

mutant-proof-109: $(MUTANT_BUILD)/109/pass  ## property proof of mutant 109 in the slice
	@cat $^

.NOTPARALLEL: mutant-proofs mutant-proofs-fails mutant-proof-109

$(MUTANT_BUILD)/%/pass: tools/mutant_proof.py tools/mutant_proofs.mk tools/equiv_job.py tests/cases/mutant_*.sed \
    $(pdsc_slice_RTL)
	@test -n "$(mutant_$*)" || { echo "mutant: FAIL no proof is named $*"; exit 1; }
	@echo "mutant $*: proof at $(EQUIV_THREADS) threads, $(call tool_version,EQUIV), folder $(@D)"
	@$(MUTANT_PROOF) --name $* $(mutant_$*) --out $(@D) \
	    --expect $(if $(filter $*,$(MUTANT_FAILING)),different,equivalent)

$(MUTANT_BUILD)/109/pass: $(MUTANT_FORMAL_INPUTS)
	@echo "mutant 109: property proof in the slice, folder $(@D)"
	@$(MUTANT_FORMAL) --shortest-frame $(MUTANT_FRAME) --expect pass --out $(@D)

$(MUTANT_BUILD)/109_short/pass: $(MUTANT_FORMAL_INPUTS)
	@echo "mutant 109: property proof with frames of $(MUTANT_FRAME_BAD) beats, folder $(@D)"
	@$(MUTANT_FORMAL) --shortest-frame $(MUTANT_FRAME_BAD) --main-only --expect fail --out $(@D)
