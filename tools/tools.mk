# ============================================================================
# tools.mk : commands and options of the team's tools
# ============================================================================

# ---------------------------------------------------------------- synthesis
SYNTH          := gatesyn
SYNTH_THREADS  ?= 8
SYNTH_EFFORT   ?= medium
SYNTH_SDC_DIR  := /opt/signoff
SYNTH_VERSION   = $(shell $(SYNTH) --version 2>/dev/null)

# $(call synth_level,TOP,FILES,SDC,MACROS,BLACKBOXES,OUT)
define synth_level
$(SYNTH) tools/synth.tcl top $(1) files "$(2)" sdc $(3) out $(6) \
	libdir $(LIB_DIR) macros "$(4)" blackbox "$(5)" reset rst_n \
	sdc_dir $(SYNTH_SDC_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	> $(6)/synth.log 2>&1 || { tail -n 20 $(6)/synth.log; exit 1; }
endef

# ---------------------------------------------------------------- place and route
PNR            := laypnr
PNR_THREADS    ?= 8
PNR_VERSION     = $(shell $(PNR) --version 2>/dev/null)
PNR_RUN         = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# ---------------------------------------------------------------- simulation
SIM            := poppy
SIM_THREADS    ?= 1
SIM_VERSION     = $(shell $(SIM) --version 2>/dev/null)
SIM_RUN         = $(SIM) sim --threads $(SIM_THREADS)

# Bench binary in Verilator's manner, as the sign-off runs it (add -Mdir)
SIM_BUILD_JOBS ?= 4
SIM_VERILATE    = $(SIM) verilate --binary --timing -j $(SIM_BUILD_JOBS) --build-jobs $(SIM_BUILD_JOBS)

# ---------------------------------------------------------------- equivalence
EQUIV          := eqcheck
EQUIV_THREADS  ?= 4
EQUIV_VERSION   = $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_RUN       = $(EQUIV) --config

# ---------------------------------------------------------------- versions
# $(call tool_version,NAME) fails the recipe when the tool is missing
tool_version = $(if $($(1)_VERSION),$($(1)_VERSION),$(error $($(1)) is not installed or gives no version))

TOOL_VERSIONS   = $(SYNTH_VERSION) | $(PNR_VERSION) | $(SIM_VERSION) | $(EQUIV_VERSION)
