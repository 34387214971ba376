# ============================================================================
# netsim.mk : simulator command line for netlist checks
# ============================================================================

NETSIM         ?= poppy
NETSIM_THREADS ?= 4

# $(call netsim_command,TOP,FILES,CACHE FOLDER)
# The netlist runs in four states from an unknown start. Specify blocks are
# off, because the generated cell models have none and the kit's views are
# compared by function only.
netsim_command = $(NETSIM) sim --top $(1) --timescale 1ns/1ps \
                 --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
                 --cache $(3) -nospecify $(2)
