# ============================================================================
# bench.mk : testbench runs in Verilator and the four-state simulator
# ============================================================================

BENCH_DIR     := build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 1.25
BENCH_TOP     := tb_hawkshead
BENCH_RUNS    := tests/cases/bench_runs.txt

# design sources with the packages first, then the bench
BENCH_RTL := rtl/pos_pkg.sv \
             $(sort $(wildcard rtl/*/*_pkg.sv)) \
             $(sort $(filter-out %_pkg.sv,$(wildcard rtl/lib/*.sv rtl/models/*.sv \
                                                     rtl/slice/*.sv rtl/top/*.sv)))
BENCH_TB  := tb/cells/asap7_cells.sv \
             tb/hawkshead_tb_pkg.sv \
             tb/axi_ingress_master.sv \
             tb/mem_ctrl_model.sv \
             tb/axil_master.sv \
             tb/pt_checker.sv \
             tb/tb_hawkshead.sv
BENCH_INC := tb
BENCH_SRC := $(BENCH_RTL) $(BENCH_TB) $(wildcard tb/*.svh)

include tools/sim.mk

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

# Registers and memories start from random values, so every run also starts
# the design from a random state.
BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) \
                         --timescale 1ns/1ps --top-module $(BENCH_TOP) \
                         --x-assign unique --x-initial unique \
                         -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT \
                         $(addprefix +incdir+,$(BENCH_INC))

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SRC) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/verilator/build.log | head -40; exit 1; }

# $(call bench_loop,COMMAND PREFIX,LOG FOLDER)
define bench_loop
	@mkdir -p $(2)
	@failed=0; index=0; \
	while read -r args; do \
	  case "$$args" in ''|'#'*) continue ;; esac; \
	  index=$$((index + 1)); \
	  log=$(2)/run$$index.log; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  figures=$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ' || true); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %4d.%d s  %-64s %s\n' $$((tenths / 10)) $$((tenths % 10)) "$$args" "$$figures"; \
	  else \
	    printf 'FAIL  %4d.%d s  %-64s see %s\n' $$((tenths / 10)) $$((tenths % 10)) "$$args" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_RUNS); \
	[ $$failed -eq 0 ] || { echo "$$failed bench runs failed"; exit 1; }
endef

.PHONY: bench bench-4state

bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	$(call bench_loop,$(BENCH_DIR)/verilator/V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$$index,$(BENCH_DIR)/verilator/runs)

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

bench-4state:
	$(call bench_loop,$(call four_state_command,$(BENCH_TOP),$(BENCH_RTL) $(BENCH_TB),$(BENCH_INC),$(BENCH_DIR)/four_state/cache),$(BENCH_DIR)/four_state/runs)
