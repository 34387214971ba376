# ============================================================================
# flat_timing.mk : timer and wire estimator for flat timing
# ============================================================================

FLAT_TIMER_EXE ?= $(or $(OPENROAD_EXE),$(shell command -v laypnr))
FLAT_TIMER     ?= $(FLAT_TIMER_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# laypnr's estimate_parasitics -spef_file labels its values in PF and OHM
# while they are in other units (1.3e6 PF and 5e-9 OHM on a short net), and
# read_spef then stops with STA-3497. OpenROAD writes the estimate instead.
FLAT_ESTIMATOR ?= openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit
