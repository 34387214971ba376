# ============================================================================
# tools.mk : synthesis and equivalence tools and their calls
# ============================================================================

SYNTH         ?= gatesyn
EQUIV         ?= eqcheck
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4

# Tool versions go into the stamps, so a new release rebuilds.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(EQUIV) --version 2>/dev/null | head -1)

# The signoff helper that the constraints source
SDC_HELPER_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synth,LEVEL,RTL FILES,SDC,BLACK BOXES,LIBERTY,LEF[,OUTPUT FOLDER[,CHOICES OF AN EARLIER RUN]])
synth_out = $(or $(1),build/$(2)/synth)
define run_synth
	@echo "synthesis of $(1) into $(call synth_out,$(7),$(1))"
	@rm -rf $(call synth_out,$(7),$(1))/stages
	@mkdir -p $(call synth_out,$(7),$(1))
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=$(call synth_out,$(7),$(1)) \
	SYNTH_FILES="$(2)" \
	SYNTH_SDC=$(3) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_BLACKBOXES="$(4)" \
	SYNTH_LIBS="$(5)" \
	SYNTH_TECH_LEF=$(KIT_TECH_LEF) \
	SYNTH_LEFS="$(6)" \
	SYNTH_DONT_USE=build/kit/dont_use.txt \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIKE=$(strip $(8)) \
	$(SYNTH) tools/synth.tcl > $(call synth_out,$(7),$(1))/synth.log 2>&1 \
	  || { tail -30 $(call synth_out,$(7),$(1))/synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error): \[(FLOW-040|FLOW-046|FLOW-042)\]' $(call synth_out,$(7),$(1))/synth.log || true
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call run_equiv,LEVEL,NETLIST,STAGES,WORK,RTL FILES,BLACK BOXES,LIBERTY,CLOCKS,RESETS)
define run_equiv
	@echo "equivalence of $(2) with the RTL of $(1)"
	@EQUIV_LEVEL=$(1) \
	EQUIV_NETLIST=$(2) \
	EQUIV_STAGES=$(3) \
	EQUIV_WORK=$(4) \
	EQUIV_FILES="$(5)" \
	EQUIV_BLACKBOXES="$(6)" \
	EQUIV_LIBS="$(7)" \
	EQUIV_CLOCKS="$(8)" \
	EQUIV_RESETS="$(9)" \
	EQUIV_THREADS=$(EQUIV_THREADS) \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	bash tools/equiv.sh
endef

# ----------------------------------------------------------------------------
# Patch mapping for a metal-only change
# ----------------------------------------------------------------------------

# The ECO generator fills in {input}, {output}, {masters}, {libs} and {sdc}.
ECO_MAP_COMMAND = ECO_MAP_INPUT={input} ECO_MAP_OUTPUT={output} ECO_MAP_MASTERS='{masters}' \
  ECO_MAP_SDC={sdc} ECO_MAP_LIBS='{libs}' $(SYNTH) tools/eco_map.tcl
