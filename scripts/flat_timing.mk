# ============================================================================
# flat_timing.mk : flat timing of the top with its four slices
# ============================================================================

FLAT_DIR     ?= build/flat
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4

FLAT_TOP       ?= hawkshead_pos
FLAT_BLOCK     ?= pos_slice
FLAT_INSTANCES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SRAMS     ?= fakeram_32x46 fakeram7_128x64 fakeram7_64x256

# Least share of each level's driven nets that its SPEF must annotate
FLAT_MIN_ANNOTATED_PCT ?= 99.0

# Clock periods are multiplied by this, to show that a miss fails the run
FLAT_PERIOD_SCALE ?= 1

corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

FLAT_KIT_DIR ?= $(or $(KIT_DIR),$(FLOW_HOME)/platforms/asap7)
FLAT_LIB_DIR ?= $(FLAT_KIT_DIR)/lib/NLDM

# $(call flat_liberty,CORNER): every threshold the layouts use, then the
# SRAMs' typical views. The sequential cells come from the copies whose
# clock gates time their output unconditionally, as sign-off reads them:
# with the kit's own, no register behind a clock gate had a clock arrival
# in shift mode, where scan_en holds the gates' SE at 1 (run r33).
FLAT_SEQ_LIB_DIR ?= $(GATE_FREE_LIB_DIR)
flat_liberty = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_LIB_DIR)/$(sram).lib)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

FLAT_BLOCK_DIR     ?= build/signoff/$(FLAT_BLOCK)
FLAT_BLOCK_NETLIST ?= $(FLAT_BLOCK_DIR)/layout/final.v
FLAT_BLOCK_REPORT  ?= $(FLAT_BLOCK_DIR)/report.json
flat_block_spef     = $(FLAT_BLOCK_DIR)/parasitics/$(1).spef

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# signoff:  the top's sign-off netlist and its extraction at each corner
# flow:     the layout flow's final netlist and SPEF
# estimate: a placed netlist with wires estimated from the placement, for
#           development only
FLAT_TOP_SOURCE ?= signoff

# At 3_place the top has no clock tree yet, so its clock arrivals mean
# little. FLAT_TOP_STAGE=6_final estimates the routed netlist instead.
FLAT_TOP_RESULTS ?= build/$(FLAT_TOP)/flow/results/asap7/$(FLAT_TOP)/eco
FLAT_TOP_STAGE   ?= 3_place
FLAT_ESTIMATE    := $(FLAT_DIR)/estimate

FLAT_TOP_DIR ?= build/signoff/$(FLAT_TOP)

ifeq ($(FLAT_TOP_SOURCE),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
flat_top_spef     = $(FLAT_TOP_DIR)/parasitics/$(1).spef
FLAT_TOP_WIRES   := extracted
else ifeq ($(FLAT_TOP_SOURCE),flow)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
flat_top_spef     = $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_WIRES   := extracted
else ifeq ($(FLAT_TOP_SOURCE),estimate)
FLAT_TOP_NETLIST ?= $(FLAT_ESTIMATE)/$(FLAT_TOP).v
flat_top_spef     = $(FLAT_ESTIMATE)/$(FLAT_TOP).spef
FLAT_TOP_WIRES   := estimated
FLAT_TOP_DEPENDS := $(FLAT_ESTIMATE)/$(FLAT_TOP).spef
else
$(error FLAT_TOP_SOURCE must be signoff, flow or estimate)
endif

# The flow rewrites its results while it runs, so the estimate works on a
# copy of one placed netlist and DEF.
FLAT_ESTIMATE_LEF ?= $(FLAT_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLAT_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLAT_KIT_DIR)/lef/fakeram7_64x256.lef \
  build/$(FLAT_BLOCK)/abstract/$(FLAT_BLOCK).lef

$(FLAT_ESTIMATE)/$(FLAT_TOP).spef: $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).def $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).v \
    $(GATE_FREE_LIBS)
	mkdir -p $(@D)
	cp $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).def $(@D)/$(FLAT_TOP).def
	cp $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).v $(@D)/$(FLAT_TOP).v
	FLAT_STAGE=estimate \
	FLAT_LIBERTY="$(call flat_liberty,SS) build/$(FLAT_BLOCK)/abstract/$(FLAT_BLOCK)_slow.lib" \
	FLAT_LEF="$(FLAT_ESTIMATE_LEF)" \
	FLAT_TOP_DEF=$(@D)/$(FLAT_TOP).def \
	FLAT_RC=$(FLAT_KIT_DIR)/setRC.tcl \
	FLAT_ESTIMATE_SPEF=$@ \
	$(FLAT_ESTIMATOR) scripts/flat_timing.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -20 $(@D)/estimate.log; exit 1; }

flat-estimate: $(FLAT_ESTIMATE)/$(FLAT_TOP).spef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Both the flat runs and the runs with timing models read the top's SDC
# views, whose port budgets count from the top register that the routed top
# picks with its slices as blocks, as sign-off does. Read from constraints/,
# a flat run picks a slice's register, which a run with models cannot name.
FLAT_VIEW_DIR ?= build/handoff/$(FLAT_TOP)/views
flat_sdc       = $(FLAT_VIEW_DIR)/$(FLAT_TOP).$(1).sdc

FLAT_RUN_DIR = $(FLAT_DIR)/$(FLAT_TOP_SOURCE)
FLAT_RUNS    = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# $(call flat_command,MODE,CORNER,OUT,OVERRIDES): one session of one mode and
# corner, with its log in OUT
flat_command = \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) CORNER_ROLE=$(call corner_role,$(2)) \
  FLAT_TOP=$(FLAT_TOP) FLAT_BLOCK=$(FLAT_BLOCK) \
  FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SRAMS="$(FLAT_SRAMS)" \
  FLAT_LIBERTY="$(call flat_liberty,$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
  FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
  FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(call flat_block_spef,$(2)) \
  FLAT_BLOCK_REPORT=$(FLAT_BLOCK_REPORT) \
  FLAT_SDC=$(call flat_sdc,$(1)) \
  FLAT_MIN_ANNOTATED_PCT=$(FLAT_MIN_ANNOTATED_PCT) FLAT_PERIOD_SCALE=$(FLAT_PERIOD_SCALE) \
  FLAT_OUT=$(3) $(4) \
  $(FLAT_TIMER) scripts/flat_timing.tcl > $(3)/flat.log 2>&1

# Each run keeps its exit code, so that every mode and corner is timed
# before the summary fails.
$(FLAT_RUN_DIR)/%/rc: FORCE $(FLAT_TOP_DEPENDS) $(GATE_FREE_LIBS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "flat timing $* on the top's $(FLAT_TOP_WIRES) wires"
	@status=0; $(call flat_command,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D)) || status=$$?; echo $$status > $@
	@grep -h '^FIGURE' $(@D)/flat.log > $(@D)/figures.txt || true

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/rc)
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/figures.txt) > $(FLAT_RUN_DIR)/figures.txt
	@cat $(FLAT_RUN_DIR)/figures.txt
	@failed=0; for run in $(FLAT_RUNS); do \
	  verdict=$$(grep -h '^FLAT ' $(FLAT_RUN_DIR)/$$run/flat.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict, see $(FLAT_RUN_DIR)/$$run/flat.log}"; \
	  [ "$$(cat $(FLAT_RUN_DIR)/$$run/rc)" = 0 ] || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------

# The top timed with the slices' timing models, beside flat timing of the
# same mode and corner, by slice pin class
TIMING_MODEL_DIR ?= build/timing_models
MODEL_VIEW_DIR   ?= build/$(FLAT_BLOCK)/abstract
MODEL_CORNERS    ?= SS TT FF
model_view        = $(MODEL_VIEW_DIR)/$(FLAT_BLOCK)_$(call corner_role,$(1)).lib

# $(call model_command,CORNER,OUT,OVERRIDES)
model_command = \
  MODEL_MODE=func MODEL_CORNER=$(1) CORNER_ROLE=$(call corner_role,$(1)) \
  MODEL_TOP=$(FLAT_TOP) MODEL_BLOCK=$(FLAT_BLOCK) MODEL_INSTANCES="$(FLAT_INSTANCES)" \
  MODEL_BLOCK_CLOCKS=core_clk \
  MODEL_LIBERTY="$(call flat_liberty,$(1)) $(call model_view,$(1))" \
  MODEL_TOP_NETLIST=$(FLAT_TOP_NETLIST) MODEL_TOP_SPEF=$(call flat_top_spef,$(1)) \
  MODEL_SDC=$(call flat_sdc,func) $(3) \
  $(FLAT_TIMER) scripts/model_timing.tcl > $(2)/model.log 2>&1

$(TIMING_MODEL_DIR)/%/figures.txt: FORCE $(GATE_FREE_LIBS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "top with timing models, func $*"
	@$(call model_command,$*,$(@D)) || { tail -5 $(@D)/model.log; exit 1; }
	@grep -h '^FIGURE' $(@D)/model.log > $@

model-compare: $(foreach corner,$(MODEL_CORNERS),$(TIMING_MODEL_DIR)/$(corner)/figures.txt $(FLAT_RUN_DIR)/func_$(corner)/rc)
	python3 scripts/model_compare.py $(foreach corner,$(MODEL_CORNERS), \
	  $(corner) $(TIMING_MODEL_DIR)/$(corner)/figures.txt $(FLAT_RUN_DIR)/func_$(corner)/figures.txt) \
	  | tee $(TIMING_MODEL_DIR)/compare.txt

# A top whose slice has no timing model must stop the run.
test-model-timing: $(GATE_FREE_LIBS)
	@rm -rf $(TIMING_MODEL_DIR)/tests/no_view
	@mkdir -p $(TIMING_MODEL_DIR)/tests/no_view
	@if $(call model_command,SS,$(TIMING_MODEL_DIR)/tests/no_view,MODEL_BLOCK=pos_slice_missing); then \
	  echo "no_view: passed on a bad input"; exit 1; fi
	@grep -q 'MODEL FAIL: no timing model of pos_slice_missing' $(TIMING_MODEL_DIR)/tests/no_view/model.log \
	  || { echo "no_view: failed without its message"; tail -5 $(TIMING_MODEL_DIR)/tests/no_view/model.log; exit 1; }
	@echo "model timing case: failed as expected"

.PHONY: model-compare test-model-timing

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

FLAT_TEST_DIR = $(FLAT_DIR)/tests

# $(call flat_case,NAME,EXPECTED MESSAGE,OVERRIDES): the func run at SS must
# fail with that message
define flat_case
	@rm -rf $(FLAT_TEST_DIR)/$(1)
	@mkdir -p $(FLAT_TEST_DIR)/$(1)
	@if $(call flat_command,func,SS,$(FLAT_TEST_DIR)/$(1),$(3)); then \
	  echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -- '$(2)' $(FLAT_TEST_DIR)/$(1)/flat.log \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(FLAT_TEST_DIR)/$(1)/flat.log; exit 1; }
	@echo "$(1): failed as expected: $$(grep -h '^FLAT FAIL' $(FLAT_TEST_DIR)/$(1)/flat.log | tail -1)"
endef

test-flat-timing: $(FLAT_TOP_DEPENDS) $(GATE_FREE_LIBS)
	$(call flat_case,missing_file,FLAT FAIL: missing file,FLAT_BLOCK_NETLIST=tests/cases/flat_absent.v)
	$(call flat_case,no_link,FLAT FAIL: the netlists do not link,FLAT_BLOCK_NETLIST=tests/cases/flat_other_block.v)
	$(call flat_case,no_liberty,FLAT FAIL: the netlists do not link: 16 instances of fakeram_32x46,FLAT_LIBERTY="$(filter-out %/fakeram_32x46.lib,$(call flat_liberty,SS))")
	$(call flat_case,unlisted_sram,FLAT FAIL: memory fakeram_32x46 is not among,FLAT_SRAMS="fakeram7_128x64 fakeram7_64x256")
	$(call flat_case,no_instance,FLAT FAIL: no instance u_slice9,FLAT_INSTANCES="u_slice0 u_slice1 u_slice2 u_slice9")
	$(call flat_case,broken_spef,FLAT FAIL: parasitics of u_slice0,FLAT_BLOCK_SPEF=tests/cases/flat_broken.spef)
	$(call flat_case,sparse_spef,parasitics annotate only,FLAT_BLOCK_SPEF=tests/cases/flat_sparse.spef)
	$(call flat_case,no_sram_derates,sets no sram_early and sram_late,FLAT_SDC="$(call flat_sdc,func) tests/cases/flat_no_sram_derates.sdc")
	$(call flat_case,tight_period,FAIL: setup slack,FLAT_PERIOD_SCALE=0.7)
	@echo "flat timing cases: 9 failed as expected"

.PHONY: flat-estimate flat-timing test-flat-timing
