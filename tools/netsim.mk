# ============================================================================
# netsim.mk : simulator options of the four-state and scan runs
# ============================================================================

SIM_BUILD_THREADS ?= 3

# $(call sim_bench,BENCH,FILE_LIST,DEFINES,PLUSARGS)
# Four states from X, with the cells' specify blocks off, since the kit's
# path delays are all zero and its timing checks need no notifier here.
sim_bench = $(SIM_RUN) --build-threads $(SIM_BUILD_THREADS) -nospecify --seed 1 \
	$(addprefix -D,$(3)) -f $(2) --top $(1) $(4)
