# ============================================================================
# checks.mk : scan-shift and four-state reset checks
# ============================================================================

CHECKS_DIR := build/checks

# Netlists under test
SCAN_NETLIST_pos_slice     ?= build/pos_slice/flow/results/asap7/pos_slice/base/6_final.v
SCAN_NETLIST_hawkshead_pos ?= build/hawkshead_pos/flow/results/asap7/hawkshead_pos/eco/6_final.v
RESET_X_SLICE_NETLIST      ?= $(SCAN_NETLIST_pos_slice)
RESET_X_TOP_NETLIST        ?= $(SCAN_NETLIST_hawkshead_pos)

# Cell models are generated from the slow Liberty of every threshold.
CHECK_LIBERTY = $(call vt_libraries,LVT RVT SLVT)
CHECK_MODELS  = tb/cells/asap7_cells.sv $(sort $(wildcard rtl/models/*.sv))

# $(call check_models,FOLDER,NETLISTS)
# Netlists are copied first, so that every step of a run reads the same
# text while the layout may be writing new ones.
check_models = mkdir -p $(1) \
  && for netlist in $(2); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done \
  && cp $(word 1,$(2)) $(1)/level.v \
  $(if $(word 2,$(2)),&& cp $(word 2,$(2)) $(1)/slice.v) \
  && python3 -B tb/scan/cell_models.py --liberty $(CHECK_LIBERTY) \
       --netlist $(1)/level.v $(if $(word 2,$(2)),$(1)/slice.v) \
       --defined $(CHECK_MODELS) --output $(1)/cells.v

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain numbering of the interface specification, section 2.1
SCAN_CHAINS_pos_slice     := 0:core_clk
SCAN_CHAINS_hawkshead_pos := 0:core_clk 1:lite_clk 2:pt_clk \
                             3:u_slice0 4:u_slice1 5:u_slice2 6:u_slice3

SCAN_BENCH_pos_slice     := tb_scan_slice
SCAN_BENCH_hawkshead_pos := tb_scan_top

# $(call scan_shift,FOLDER,LEVEL,LEVEL NETLIST,SLICE NETLIST)
# The slice netlist is given only at the top, where it fills the four slice
# instances. The command ends non-zero when any bit is wrong.
scan_shift = $(call check_models,$(1),$(3) $(4)) \
  && python3 -B tb/scan/scan_expect.py --liberty $(CHECK_LIBERTY) --netlist $(1)/level.v \
       --top $(2) $(if $(4),--part pos_slice=$(1)/slice.v) --chain $(SCAN_CHAINS_$(2)) \
       --output $(1)/expected.args \
  && { $(call netsim_command,$(SCAN_BENCH_$(2)),$(1)/cells.v $(CHECK_MODELS) \
         $(if $(4),$(1)/slice.v) $(1)/level.v tb/scan/scan_stream.sv tb/scan/$(SCAN_BENCH_$(2)).sv,\
         $(1)/cache) $$(cat $(1)/expected.args) > $(1)/sim.log 2>&1 \
       || { grep -E '^(scan chain|FIGURE|FATAL|ERROR)' $(1)/sim.log | head -30; false; }; } \
  && grep -E '^(FIGURE|SCAN SHIFT)' $(1)/sim.log

scan-shift-pos_slice:
	$(call scan_shift,$(CHECKS_DIR)/scan/pos_slice,pos_slice,$(SCAN_NETLIST_pos_slice))

scan-shift-hawkshead_pos:
	$(call scan_shift,$(CHECKS_DIR)/scan/hawkshead_pos,hawkshead_pos,\
	  $(SCAN_NETLIST_hawkshead_pos),$(SCAN_NETLIST_pos_slice))

scan-shift: scan-shift-pos_slice scan-shift-hawkshead_pos

# Each bad copy of the slice netlist must fail with wrong bits.
SCAN_CASES := cut inverter

test-scan-shift:
	@mkdir -p $(CHECKS_DIR)/cases
	@failed=0; \
	for fault in $(SCAN_CASES); do \
	  folder=$(CHECKS_DIR)/cases/scan_$$fault; \
	  mkdir -p $$folder; \
	  python3 -B tests/cases/scan_faults.py --netlist $(SCAN_NETLIST_pos_slice) --fault $$fault \
	    --output $$folder/faulty.v || exit 1; \
	  if ( $(call scan_shift,$$folder,pos_slice,$$folder/faulty.v) ) > $$folder/make.log 2>&1; then \
	    echo "scan case $$fault: passed, but must fail"; \
	    failed=1; \
	  elif grep -q 'FIGURE scan_bit_errors_pos_slice [1-9]' $$folder/sim.log; then \
	    echo "scan case $$fault: failed as it must ($$(grep -h 'FIGURE scan_bit_errors_pos_slice' $$folder/sim.log))"; \
	  else \
	    echo "scan case $$fault: failed without wrong bits, see $$folder/make.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: scan-shift scan-shift-pos_slice scan-shift-hawkshead_pos test-scan-shift

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_X_TOP_BENCH   := tb/reset_x/tb_reset_x_top.sv
RESET_X_SLICE_BENCH := tb/reset_x/tb_reset_x_slice.sv

# $(call reset_x,FOLDER,BENCH TOP,FILES,RUN NAME)
reset_x = mkdir -p $(1) \
  && { $(call four_state_command,$(2),$(3),,$(1)/cache) +run=$(4) > $(1)/sim.log 2>&1 \
       || { grep -vE '^\s*$$' $(1)/sim.log | grep -v 'valid is low' | tail -30; false; }; } \
  && grep -E '^(FIGURE|FOUR STATE)' $(1)/sim.log

# $(call reset_x_netlist,FOLDER,BENCH TOP,BENCH FILE,RUN NAME,LEVEL NETLIST,SLICE NETLIST)
reset_x_netlist = $(call check_models,$(1),$(5) $(6)) \
  && $(call reset_x,$(1),$(2),$(1)/cells.v $(CHECK_MODELS) rtl/pos_pkg.sv \
       $(if $(6),$(1)/slice.v) $(1)/level.v $(3),$(4))

four-state-rtl-hawkshead_pos:
	$(call reset_x,$(CHECKS_DIR)/reset_x/rtl_hawkshead_pos,tb_reset_x_top,\
	  $(CHECK_MODELS) $(hawkshead_pos_RTL) $(RESET_X_TOP_BENCH),rtl_hawkshead_pos)

four-state-rtl-pos_slice:
	$(call reset_x,$(CHECKS_DIR)/reset_x/rtl_pos_slice,tb_reset_x_slice,\
	  $(CHECK_MODELS) $(pos_slice_RTL) $(RESET_X_SLICE_BENCH),rtl_pos_slice)

four-state-netlist-pos_slice:
	$(call reset_x_netlist,$(CHECKS_DIR)/reset_x/netlist_pos_slice,tb_reset_x_slice,\
	  $(RESET_X_SLICE_BENCH),netlist_pos_slice,$(RESET_X_SLICE_NETLIST))

four-state-netlist-hawkshead_pos:
	$(call reset_x_netlist,$(CHECKS_DIR)/reset_x/netlist_hawkshead_pos,tb_reset_x_top,\
	  $(RESET_X_TOP_BENCH),netlist_hawkshead_pos,$(RESET_X_TOP_NETLIST),$(RESET_X_SLICE_NETLIST))

FOUR_STATE_RUNS := rtl_hawkshead_pos rtl_pos_slice netlist_pos_slice netlist_hawkshead_pos

four-state: $(addprefix four-state-,$(subst rtl_,rtl-,$(subst netlist_,netlist-,$(FOUR_STATE_RUNS))))
	@cat $(foreach run,$(FOUR_STATE_RUNS),$(CHECKS_DIR)/reset_x/$(run)/sim.log) \
	  | awk '/^FIGURE four_state_.*_x_outputs / && !/idle_payload/ { total += $$3 } \
	         END { print "FIGURE four_state_x_outputs " total }'

# Each case is a patch on one RTL file, applied to a copy, and the check
# must fail on it: unreset_open with unknown readies, unreset_clear with
# ports that never open.
RESET_X_CASES := unreset_open:rtl/top/reset_control.sv:unknown \
                 unreset_clear:rtl/slice/match_table.sv:closed

test-four-state:
	@mkdir -p $(CHECKS_DIR)/cases
	@failed=0; \
	for entry in $(RESET_X_CASES); do \
	  IFS=: read -r name source expect <<< "$$entry"; \
	  folder=$(CHECKS_DIR)/cases/reset_x_$$name; \
	  mkdir -p $$folder; \
	  patch -s -o - $$source tests/cases/reset_x_$$name.patch > $$folder/$$(basename $$source) || exit 1; \
	  files="$(CHECK_MODELS) $$(echo $(hawkshead_pos_RTL) | sed "s#$$source#$$folder/$$(basename $$source)#")"; \
	  if ( $(call reset_x,$$folder,tb_reset_x_top,$$files $(RESET_X_TOP_BENCH),case_$$name) ) \
	       > $$folder/make.log 2>&1; then \
	    echo "four-state case $$name: passed, but must fail"; \
	    failed=1; \
	  elif [ $$expect = unknown ] && grep -q "FIGURE four_state_case_$${name}_x_outputs [1-9]" $$folder/sim.log; then \
	    echo "four-state case $$name: failed as it must ($$(grep -h "FIGURE four_state_case_$${name}_x_outputs" $$folder/sim.log))"; \
	  elif [ $$expect = closed ] && grep -q 'ports still closed' $$folder/sim.log; then \
	    echo "four-state case $$name: failed as it must ($$(grep -m1 'ports still closed' $$folder/sim.log))"; \
	  else \
	    echo "four-state case $$name: failed for another reason, see $$folder/make.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: four-state four-state-rtl-hawkshead_pos four-state-rtl-pos_slice \
        four-state-netlist-pos_slice four-state-netlist-hawkshead_pos test-four-state

# ----------------------------------------------------------------------------
# Cell models against the kit
# ----------------------------------------------------------------------------

# The kit has behavioural views of its RVT cells only. The generated models
# of the RVT cells without state that the netlists use are compared with
# them on random inputs.
KIT_CELL_VIEWS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_201020.v)
MODEL_DIR     := $(CHECKS_DIR)/models

# $(call model_compare,FOLDER)
model_compare = python3 -B tb/scan/model_compare.py --liberty $(CHECK_LIBERTY) \
       --generated $(1)/gen_cells.v --kit $(KIT_CELL_VIEWS) --vectors 1024 \
       --output $(1)/tb_model_compare.sv \
  && { $(call netsim_command,tb_model_compare,$(KIT_CELL_VIEWS) $(1)/gen_cells.v \
         $(1)/tb_model_compare.sv,$(1)/cache) > $(1)/sim.log 2>&1 \
       || { tail -12 $(1)/sim.log; false; }; } \
  && grep '^FIGURE' $(1)/sim.log

cell-models:
	mkdir -p $(MODEL_DIR)/good
	python3 -B tb/scan/cell_models.py --liberty $(CHECK_LIBERTY) --prefix gen_ \
	  --netlist $(SCAN_NETLIST_pos_slice) $(wildcard $(SCAN_NETLIST_hawkshead_pos)) \
	  --defined $(CHECK_MODELS) --output $(MODEL_DIR)/good/gen_cells.v
	$(call model_compare,$(MODEL_DIR)/good)

# One function turned from AND to OR must be caught.
test-cell-models: cell-models
	mkdir -p $(MODEL_DIR)/bad
	sed '/^module gen_AND2x2_ASAP7_75t_R /,/^endmodule/s/(A & B)/(A | B)/' \
	  $(MODEL_DIR)/good/gen_cells.v > $(MODEL_DIR)/bad/gen_cells.v
	! cmp -s $(MODEL_DIR)/good/gen_cells.v $(MODEL_DIR)/bad/gen_cells.v
	@if ( $(call model_compare,$(MODEL_DIR)/bad) ) > $(MODEL_DIR)/bad/make.log 2>&1; then \
	  echo "cell model case: passed, but must fail"; \
	  exit 1; \
	fi; \
	echo "cell model case: failed as it must ($$(grep -h 'FIGURE cell_model_mismatches' $(MODEL_DIR)/bad/sim.log))"

.PHONY: cell-models test-cell-models
