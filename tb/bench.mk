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

# ----------------------------------------------------------------------------
# Faults the bench must catch
# ----------------------------------------------------------------------------

# Each fault is a patch on one RTL file, applied to a copy. The run of the
# list that starts with the named test must fail on the copy, with an error
# inside each named case of its log.
BENCH_FAULTS    := retire_late_link epoch_at_crossbar ready_queue_data_ok
BENCH_FAULT_DIR := $(BENCH_DIR)/faults

retire_late_link_FILE     := rtl/slice/retire.sv
retire_late_link_TEST     := ordering
retire_late_link_CASES    := late link behind a completion train
epoch_at_crossbar_FILE    := rtl/top/ingress_port.sv
epoch_at_crossbar_TEST    := barrier
epoch_at_crossbar_CASES   := DR-17 with the tracker full|DR-17 with the write buffer full
ready_queue_data_ok_FILE  := rtl/slice/ready_queue.sv
ready_queue_data_ok_TEST  := ordering
ready_queue_data_ok_CASES := late writes at the head of their beat queue

# $(call bench_fault,NAME)
define bench_fault
	@mkdir -p $(BENCH_FAULT_DIR)/$(1)/rtl
	@patch -s -o $(BENCH_FAULT_DIR)/$(1)/rtl/$(notdir $($(1)_FILE)) $($(1)_FILE) tests/cases/bench_$(1).patch
	@verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_FAULT_DIR)/$(1)/obj \
	  $(patsubst $($(1)_FILE),$(BENCH_FAULT_DIR)/$(1)/rtl/$(notdir $($(1)_FILE)),$(BENCH_RTL)) $(BENCH_TB) \
	  > $(BENCH_FAULT_DIR)/$(1)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_FAULT_DIR)/$(1)/build.log | head -20; exit 1; }
	@log=$(BENCH_FAULT_DIR)/$(1)/run.log; \
	args=$$(grep -m1 '^+test=$($(1)_TEST)\( \|$$\)' $(BENCH_RUNS)); \
	$(BENCH_FAULT_DIR)/$(1)/obj/V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+1 \
	  $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	if ! grep -q 'BENCH FAIL' $$log; then \
	  echo "bench fault $(1): $$args passed, but must fail"; exit 1; \
	fi; \
	IFS='|' read -ra cases <<< '$($(1)_CASES)'; \
	for name in "$${cases[@]}"; do \
	  if ! awk -v name="case $$name" '/^case / { inside = index($$0, name) == 1 } \
	                                  inside && /^ERROR/ { found = 1 } END { exit !found }' $$log; then \
	    echo "bench fault $(1): no error in case $$name, see $$log"; exit 1; \
	  fi; \
	  echo "bench fault $(1): $$args failed in case $$name"; \
	done
endef

define bench_fault_target
test-bench-$(1):
	$$(call bench_fault,$(1))
endef

$(foreach fault,$(BENCH_FAULTS),$(eval $(call bench_fault_target,$(fault))))

test-bench: $(addprefix test-bench-,$(BENCH_FAULTS))
	@echo "bench faults: $(words $(BENCH_FAULTS)) caught, 0 missed"

.PHONY: test-bench $(addprefix test-bench-,$(BENCH_FAULTS))
