# ============================================================================
# sim.mk : four-state simulator command line
# ============================================================================

FOUR_STATE_SIM     ?= poppy
FOUR_STATE_THREADS ?= 4

# $(call four_state_command,TOP,FILES,INCLUDE FOLDERS,CACHE FOLDER)
# Compiles and runs in one call, and the plusargs follow. The cache keeps the
# compiled design between runs of the same sources.
four_state_command = $(FOUR_STATE_SIM) sim --top $(1) --timescale 1ns/1ps \
                     --threads $(FOUR_STATE_THREADS) --cache $(4) \
                     $(addprefix -I ,$(3)) $(2)
