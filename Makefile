# ============================================================================
# Makefile : build, check and sign-off targets of both levels
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all

LEVELS := pos_slice hawkshead_pos

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(KIT_DIR)/lib/NLDM

# The kit's clock gates time their falling output only while ENA or SE is
# high, so with scan_en held at 1 in shift mode OpenSTA times no register
# behind a gate. Sign-off reads the gates without that condition, and so do
# the own timing runs that stand beside it (the SDC views' reference pins,
# flat timing and the timing-model comparison), from copies made below.
GATE_FREE_LIB_DIR := build/kit/gate_free_lib
GATE_FREE_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF, \
  $(GATE_FREE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_FILES     = $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_*.lib*) \
                       $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*.lef) \
                       $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*.gds))

# Thresholds for synthesis; SLVT logic is held to its share by the report.
SYNTH_VTS ?= LVT RVT SLVT

vt_tag       = $(patsubst %VT,%,$(1))
vt_libraries = $(foreach vt,$(1), \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
vt_lefs      = $(foreach vt,$(1),$(KIT_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
sram_libs    = $(foreach cell,$(1),$(KIT_LIB_DIR)/$(cell).lib)
sram_lefs    = $(foreach cell,$(1),$(KIT_DIR)/lef/$(cell).lef)

# The restricted list, for every step that picks cells
KIT_DONT_USE    = $(file < build/kit/dont_use.txt)
KIT_CLOCK_CELLS = $(file < build/kit/clock_cells.txt)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

pos_slice_RTL           := $(call design_files,pos_slice)
pos_slice_SRAMS         := fakeram_32x46 fakeram7_128x64 fakeram7_64x256
pos_slice_BOXES         :=
pos_slice_VIEWS         :=
pos_slice_ABSTRACTS     :=
pos_slice_CLOCKS        := core_clk
pos_slice_RESETS        := core_rst_n

# The top's layout is release 1.2's, and its later change of function is
# built in metal only (eco/). rtl/ holds the changed RTL, so the top's base
# layers are synthesized from a copy of rtl/ with the change's patch taken
# back out. The slice does not change.
RELEASE_RTL_DIR := build/release_1_2
ECO_PATCH       := eco/read_error.patch
ECO_RTL         := $(call design_files,hawkshead_pos)

# The top keeps the slice as a black box, timed by the slice's slow view once
# the layout has written it.
hawkshead_pos_RTL       := $(addprefix $(RELEASE_RTL_DIR)/,$(ECO_RTL))
hawkshead_pos_RTL_PREP  := release-rtl
hawkshead_pos_SRAMS     := fakeram7_64x256
hawkshead_pos_BOXES     := pos_slice
hawkshead_pos_VIEWS      = $(wildcard build/pos_slice/abstract/pos_slice_slow.lib)
hawkshead_pos_ABSTRACTS  = $(wildcard build/pos_slice/abstract/pos_slice.lef)
hawkshead_pos_CLOCKS    := core_clk lite_clk pt_clk
hawkshead_pos_RESETS    := core_rst_n lite_rst_n pt_rst_n

level_libs = $(call vt_libraries,$(SYNTH_VTS)) $(call sram_libs,$($(1)_SRAMS)) $($(1)_VIEWS)
level_lefs = $(call vt_lefs,$(SYNTH_VTS)) $(call sram_lefs,$($(1)_SRAMS)) $($(1)_ABSTRACTS)

# Placed and routed layouts, when the flow has made them
placed_def     = build/$(1)/flow/results/asap7/$(1)/base/3_place.def
placed_netlist = build/$(1)/flow/results/asap7/$(1)/base/3_place.v
routed_def     = build/$(1)/flow/results/asap7/$(1)/$($(1)_FINAL_VARIANT)/6_final.def

# The latest layout of a level, else its netlist
latest_layout = $(firstword $(wildcard $(call routed_def,$(1)) $(call placed_def,$(1))) build/$(1)/synth/$(1).v)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,FILES,WORDS) writes a hash of the files and words into
# the target, and touches it only when the hash changes, so stages rebuild on
# content and not on dates. The scratch file carries the shell's process
# number, since two makes in one checkout share the stamps.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Included stages
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tools/netsim.mk
-include tools/flat_timing.mk
-include tb/bench.mk
-include tb/checks.mk
-include scripts/flat_timing.mk
-include scripts/spare_report.mk
-include model/model.mk
-include flow/flow.mk
-include flow/eco.mk

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

build/kit/inputs.sha: FORCE
	$(call content_stamp,$(KIT_FILES) scripts/cell_list.tcl,$(KIT_DIR))

build/kit/cells.tsv: build/kit/inputs.sha
	tclsh scripts/cell_list.tcl $(KIT_DIR) build/kit
	touch $@

kit: build/kit/cells.tsv

# Run-time copies of the kit's sequential Liberty whose clock gates time
# their falling output unconditionally, as sign-off reads them
# Each file must hold the condition on exactly its ten clock gates.
GATE_FREE_AWK = awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && last ~ /timing_type : combinational_fall;/ { n++; last = $$0; next } \
  { print; last = $$0 } END { if (n != 10) { print FILENAME ": " n " clock-gate conditions, not 10" > "/dev/stderr"; exit 1 } }'

$(GATE_FREE_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	$(GATE_FREE_AWK) $< > $@.new && mv $@.new $@

# A file with one clock gate must stop the copy.
test-gate-free-lib:
	@mkdir -p build/tests
	! $(GATE_FREE_AWK) tests/cases/gate_free_one_gate.lib > /dev/null 2> build/tests/gate_free_one_gate.log
	grep -q ': 1 clock-gate conditions, not 10' build/tests/gate_free_one_gate.log
	@echo "gate-free Liberty case: failed as expected"

.PHONY: test-gate-free-lib

# Each bad case must fail, and on the expected count.
test-cell-report: build/kit/cells.tsv
	@mkdir -p build/tests
	tclsh scripts/cell_report.tcl tests/cases/cell_report_clean.v > build/tests/cell_report_clean.txt
	! tclsh scripts/cell_report.tcl tests/cases/cell_report_off_list.v > build/tests/cell_report_off_list.txt
	grep -q 'FIGURE cell_report_off_list_off_list 5' build/tests/cell_report_off_list.txt
	! tclsh scripts/cell_report.tcl tests/cases/cell_report_slvt.v > build/tests/cell_report_slvt.txt
	grep -q 'FIGURE cell_report_slvt_slvt_pct 37.5' build/tests/cell_report_slvt.txt
	! tclsh scripts/cell_report.tcl tests/cases/cell_report_clock.def > build/tests/cell_report_clock.txt
	grep -q 'FIGURE cell_report_clock_off_list 1' build/tests/cell_report_clock.txt
	@echo "cell report cases: 4 passed, 0 failed"

.PHONY: kit test-cell-report

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synth_level

build/$(1)/synth/inputs.sha: FORCE build/kit/cells.tsv $$($(1)_RTL_PREP)
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_VIEWS) constraints/$(1).func.sdc tools/synth.tcl build/kit/dont_use.txt,\
	  $$($(1)_BOXES) $$(call level_libs,$(1)) $$(call level_lefs,$(1)) $$(TOOL_VERSIONS))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	$$(call run_synth,$(1),$$($(1)_RTL),constraints/$(1).func.sdc,$$($(1)_BOXES),\
	  $$(call level_libs,$(1)),$$(call level_lefs,$(1)))

synth-$(1): build/$(1)/synth/$(1).v

# Cell list and SLVT share, on the latest layout
cells-$(1): build/$(1)/synth/$(1).v
	tclsh scripts/cell_report.tcl -level $(1) -clocks "$$($(1)_CLOCKS)" $$(call latest_layout,$(1)) \
	  | tee build/$(1)/cells_latest.txt

.PHONY: synth-$(1) cells-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
cells: $(foreach level,$(LEVELS),cells-$(level))

.PHONY: synth cells

# ----------------------------------------------------------------------------
# Release 1.2's RTL and the changed RTL
# ----------------------------------------------------------------------------

# The copy is made again on every call. Synthesis goes by the content of the
# files, so an unchanged copy starts nothing. A patch that no longer takes
# back out of rtl/ stops the build.
release-rtl:
	rm -rf $(RELEASE_RTL_DIR).new
	mkdir -p $(RELEASE_RTL_DIR).new
	cp --parents $(ECO_RTL) $(RELEASE_RTL_DIR).new/
	patch -R -p1 -s -f --no-backup-if-mismatch -d $(RELEASE_RTL_DIR).new < $(ECO_PATCH)
	rsync -rc --delete $(RELEASE_RTL_DIR).new/ $(RELEASE_RTL_DIR)/
	rm -rf $(RELEASE_RTL_DIR).new

# The patch between release 1.2 and rtl/, for a developer after an RTL change
eco-patch:
	{ echo '# generated by make eco-patch: rtl/ of release 1.2 against rtl/ of this checkout'; \
	  git diff --no-color $(RELEASE_1_2) -- rtl/; } > $(ECO_PATCH)

RELEASE_1_2 := a1887a1

# The changed RTL of the top, synthesized as the reference of the change,
# with the operators that it shares with release 1.2 built as they were
ECO_SYNTH_DIR := build/hawkshead_pos/eco/synth

$(ECO_SYNTH_DIR)/inputs.sha: FORCE build/kit/cells.tsv build/hawkshead_pos/synth/hawkshead_pos.v
	$(call content_stamp,$(ECO_RTL) $(hawkshead_pos_VIEWS) constraints/hawkshead_pos.func.sdc tools/synth.tcl \
	  build/kit/dont_use.txt build/hawkshead_pos/synth/choices.txt,$(hawkshead_pos_BOXES) $(call level_libs,hawkshead_pos) $(call level_lefs,hawkshead_pos) \
	  $(TOOL_VERSIONS))

$(ECO_SYNTH_DIR)/hawkshead_pos.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call run_synth,hawkshead_pos,$(ECO_RTL),constraints/hawkshead_pos.func.sdc,$(hawkshead_pos_BOXES),\
	  $(call level_libs,hawkshead_pos),$(call level_lefs,hawkshead_pos),$(ECO_SYNTH_DIR),\
	  build/hawkshead_pos/synth/choices.txt)

synth-eco: $(ECO_SYNTH_DIR)/hawkshead_pos.v

.PHONY: release-rtl eco-patch synth-eco

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

define equiv_level

build/$(1)/equiv/synth/inputs.sha: FORCE build/$(1)/synth/$(1).v
	$$(call content_stamp,build/$(1)/synth/$(1).v $$($(1)_RTL) tools/equiv.sh,$$(TOOL_VERSIONS))

build/$(1)/equiv/synth/passed: build/$(1)/equiv/synth/inputs.sha
	rm -f $$@
	$$(call run_equiv,$(1),build/$(1)/synth/$(1).v,build/$(1)/synth/stages,build/$(1)/equiv/synth,\
	  $$($(1)_RTL),$$($(1)_BOXES),$$(call level_libs,$(1)),$$($(1)_CLOCKS),$$($(1)_RESETS))
	touch $$@

build/$(1)/equiv/placed/inputs.sha: FORCE place-$(1)
	$$(call content_stamp,$$(call placed_netlist,$(1)) $$($(1)_RTL) tools/equiv.sh,$$(TOOL_VERSIONS))

build/$(1)/equiv/placed/passed: build/$(1)/equiv/placed/inputs.sha
	rm -f $$@
	$$(call run_equiv,$(1),$$(call placed_netlist,$(1)),build/$(1)/synth/stages,build/$(1)/equiv/placed,\
	  $$($(1)_RTL),$$($(1)_BOXES),$$(call level_libs,$(1)),$$($(1)_CLOCKS),$$($(1)_RESETS))
	touch $$@

equiv-$(1): build/$(1)/equiv/synth/passed
equiv-placed-$(1): build/$(1)/equiv/placed/passed

.PHONY: equiv-$(1) equiv-placed-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

equiv: equiv-pos_slice
equiv-placed: equiv-placed-pos_slice

.PHONY: equiv equiv-placed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8

# Early constraint check on the placed layout, else on the netlist
define signoff_level

sdc-check-$(1): build/$(1)/synth/$(1).v
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --out build/signoff/$(1).early \
	  --early $$(if $$(wildcard $$(call placed_def,$(1))),$$(call placed_def,$(1)),build/$(1)/synth/$(1).v)

signoff-design-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --out build/signoff/$(1).design --only lock,design

signoff-bench-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --out build/signoff/$(1).bench --only lock,design,bench,coverage,mutants

signoff-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --out build/signoff/$(1)

.PHONY: sdc-check-$(1) signoff-design-$(1) signoff-bench-$(1) signoff-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

sdc-check:      $(foreach level,$(LEVELS),sdc-check-$(level))
signoff-design: $(foreach level,$(LEVELS),signoff-design-$(level))
signoff-bench:  $(foreach level,$(LEVELS),signoff-bench-$(level))

# Supply bumps of the top, the IR check's feed points
signoff/hawkshead_pos.bumps.toml: $(call final_results,hawkshead_pos)/6_final.def build/pos_slice/abstract/pos_slice.lef \
    scripts/bump_plan.py
	python3 scripts/bump_plan.py $< build/pos_slice/abstract/pos_slice.lef $@

bumps: signoff/hawkshead_pos.bumps.toml
signoff-hawkshead_pos: signoff/hawkshead_pos.bumps.toml

validate:
	$(SIGNOFF) lock
	$(foreach level,$(LEVELS),$(SIGNOFF) validate signoff/$(level).toml &&) true

.PHONY: sdc-check signoff-design signoff-bench validate bumps

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The small text views (LEF, Liberty by corner, SDC by mode, the cell
# report and the spare report) are committed under views/ and compared by sign-off with the ones
# built here. Each carries a header naming its generator and the run that
# the committed copy comes from, in place of the tool's own stamp.
# The slice's views are those of release 1.2, the top's those of the
# change of release 1.3.
pos_slice_VIEWS_RUN     := r33
hawkshead_pos_VIEWS_RUN := r35
HANDOFF_DIR  = build/handoff

view_note = generated by make views from the routed $(1) of run $($(1)_VIEWS_RUN); $(2)

# $(call view_copy,SOURCE,TARGET,COMMENT START,COMMENT END,NOTE)
define view_copy
	{ echo '$(strip $(3) $(5) $(4))'; grep -v 'generated-by: ' $(1); } > $(2)

endef

define handoff_level

build/$(1)/cells.txt: $(call final_results,$(1))/6_final.gds build/kit/cells.tsv scripts/cell_report.tcl
	tclsh scripts/cell_report.tcl -level $(1) -clocks "$$($(1)_CLOCKS)" $(call routed_def,$(1)) > $$@

# The SDC views name the reference pins that the constraints find on the
# routed layout, one per clock and corner, so that they read without the
# sign-off helper. Each corner is resolved in a session of its own, by
# sign-off's timer on the routed DEF and the extraction that the abstract
# step made as sign-off makes it, so that the views name sign-off's pins.
build/$(1)/sdc_view/$(1).%.sdc: constraints/$(1).%.sdc $(call final_results,$(1))/6_final.gds \
    build/$(1)/abstract/$(1).lef $(FLOW_DIR)/scripts/sdc_view.tcl $(GATE_FREE_LIBS)
	mkdir -p $$(@D)
	$$(foreach corner,slow typical fast,SIGNOFF_ROLE=$$(corner) \
	  $$(call final_script,$(1),$(FLOW_DIR)/scripts/sdc_view.tcl) SDC_VIEW_CORNER=$$(corner) \
	  OPENROAD_EXE=$(SIGNOFF_TIMER) SDC_VIEW_PARASITICS=$(CURDIR)/build/$(1)/abstract/$(1).spef \
	  SDC_VIEW_LIB_DIR=$(CURDIR)/$(GATE_FREE_LIB_DIR) \
	  SDC_VIEW_SOURCE=$(CURDIR)/$$< SDC_VIEW_OUTPUT=$(CURDIR)/$$@ RUN_LOG_NAME_STEM=sdc_view_$$*_$$(corner) &&) true
	$$(call final_script,$(1),$(FLOW_DIR)/scripts/sdc_view.tcl) \
	  SDC_VIEW_SOURCE=$(CURDIR)/$$< SDC_VIEW_OUTPUT=$(CURDIR)/$$@ RUN_LOG_NAME_STEM=sdc_view_$$*

# The spare report fails when a logic cell lies beyond the plan's reach of
# a kind of change.
build/$(1)/spares.txt: $(call final_results,$(1))/6_final.gds flow/spares.plan scripts/spare_report.py
	python3 -B scripts/spare_report.py --def $(call routed_def,$(1)) \
	  $$(addprefix --lef ,$$(call level_lefs,$(1))) --plan flow/spares.plan --level $(1) --out $$@

views-$(1): build/$(1)/abstract/$(1).lef build/$(1)/cells.txt build/$(1)/spares.txt \
    $(foreach mode,func shift,build/$(1)/sdc_view/$(1).$(mode).sdc)
	rm -rf $(HANDOFF_DIR)/$(1)/views
	mkdir -p $(HANDOFF_DIR)/$(1)/views
	$$(call view_copy,build/$(1)/abstract/$(1).lef,$(HANDOFF_DIR)/$(1)/views/$(1).lef,#,,$$(call view_note,$(1),flow/scripts/abstract.tcl wrote the abstract))
	$$(foreach corner,slow typical fast,$$(call view_copy,build/$(1)/abstract/$(1)_$$(corner).lib,$(HANDOFF_DIR)/$(1)/views/$(1)_$$(corner).lib,/*,*/,$$(call view_note,$(1),flow/scripts/abstract.tcl wrote the timing model with the $$(corner) corner alone)))
	$$(foreach mode,func shift,$$(call view_copy,build/$(1)/sdc_view/$(1).$$(mode).sdc,$(HANDOFF_DIR)/$(1)/views/$(1).$$(mode).sdc,#,,$$(call view_note,$(1),flow/scripts/sdc_view.tcl resolved the reference pins of constraints/$(1).$$(mode).sdc)))
	$$(call view_copy,build/$(1)/cells.txt,$(HANDOFF_DIR)/$(1)/views/$(1).cells.txt,#,,$$(call view_note,$(1),scripts/cell_report.tcl read its DEF))
	{ echo '# $$(call view_note,$(1),scripts/spare_report.py read its DEF)'; tail -n +2 build/$(1)/spares.txt; } \
	  > $(HANDOFF_DIR)/$(1)/views/$(1).spares.txt

# The netlist, GDS and the sign-off extraction at each corner stay out of
# the repository, so the level's sign-off run must come first.
handoff-$(1): views-$(1)
	rm -rf $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v spef SHA256SUMS)
	mkdir -p $(HANDOFF_DIR)/$(1)/spef
	cp $(call final_results,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(call final_results,$(1))/6_final.v   $(HANDOFF_DIR)/$(1)/$(1).v
	for spef in build/signoff/$(1)/parasitics/*.spef; do \
	  [ -s "$$$$spef" ] || { echo "no sign-off parasitics of $(1); run make signoff-$(1) first"; exit 1; }; \
	  cp $$$$spef $(HANDOFF_DIR)/$(1)/spef/$(1)_$$$$(basename $$$$spef); \
	done
	cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: views-$(1) handoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
views: $(foreach level,$(LEVELS),views-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Each bad case must stop the SDC view generator with its own message: a
# budget against a clock that the constraints never create, and the placed
# slice, which has no clock tree yet.
SDC_VIEW_TEST = $(call layout_script,pos_slice,$(FLOW_DIR)/scripts/sdc_view.tcl) SDC_VIEW_CORNER=slow \
  OPENROAD_EXE=$(SIGNOFF_TIMER)

test-sdc-view: $(call layout_results,pos_slice)/6_final.gds
	@mkdir -p build/tests
	! $(SDC_VIEW_TEST) SDC_VIEW_SOURCE=$(CURDIR)/tests/cases/sdc_view_missing_clock.sdc \
	  SDC_VIEW_OUTPUT=$(CURDIR)/build/tests/sdc_view_missing_clock.sdc RUN_LOG_NAME_STEM=sdc_view_missing_clock \
	  > build/tests/sdc_view_missing_clock.log 2>&1
	grep 'asks for the arrival of scan_clk' build/tests/sdc_view_missing_clock.log
	! $(SDC_VIEW_TEST) SDC_VIEW_SOURCE=$(CURDIR)/constraints/pos_slice.func.sdc \
	  SDC_VIEW_LAYOUT=$(call layout_results,pos_slice)/3_place.def \
	  SDC_VIEW_OUTPUT=$(CURDIR)/build/tests/sdc_view_no_tree.sdc RUN_LOG_NAME_STEM=sdc_view_no_tree \
	  > build/tests/sdc_view_no_tree.log 2>&1
	grep 'with no clock tree buffer' build/tests/sdc_view_no_tree.log
	@echo "SDC view cases: 2 passed, 0 failed"

.PHONY: test-sdc-view

# Copies the built views over the committed ones, after a run that moved
# them. The top's own Liberty views, 9 MB each, stay out, and the sums of
# the routed databases stay as make base-sums wrote them.
committed_views = $(filter-out $(HANDOFF_DIR)/hawkshead_pos/views/%.lib,$(wildcard $(HANDOFF_DIR)/$(1)/views/*))

commit-views: views
	$(foreach level,$(LEVELS),mkdir -p views/$(level) && \
	  find views/$(level) -type f ! -name '$(level).base.sha256' -delete && \
	  cp $(call committed_views,$(level)) views/$(level)/ &&) true

.PHONY: views handoff commit-views

# ----------------------------------------------------------------------------
# Start of a metal-only change
# ----------------------------------------------------------------------------

# Each level's routed database, DEF, netlist and GDS under fixed names, as
# the start of a later change in metal only. A change of function goes in
# as a patch applied to a copy of the RTL, so these stay what rtl/ and flow/
# build. make base checks them byte for byte against the committed sums,
# which make base-sums writes after a release run.
BASE_DIR   = build/base
BASE_FILES = odb def v gds

define base_level

$(BASE_DIR)/$(1)/$(1).odb: $(call layout_results,$(1))/6_final.gds
	mkdir -p $(BASE_DIR)/$(1)
	$$(foreach kind,$(BASE_FILES),cp $(call layout_results,$(1))/6_final.$$(kind) $(BASE_DIR)/$(1)/$(1).$$(kind) &&) true

base-$(1): $(BASE_DIR)/$(1)/$(1).odb
	grep -v '^#' views/$(1)/$(1).base.sha256 | (cd $(BASE_DIR)/$(1) && sha256sum --strict -c -)

base-sums-$(1): $(BASE_DIR)/$(1)/$(1).odb
	{ echo '# generated by make base-sums from the routed $(1) of run $($(1)_VIEWS_RUN)'; \
	  cd $(BASE_DIR)/$(1) && sha256sum $(foreach kind,$(BASE_FILES),$(1).$(kind)); } > views/$(1)/$(1).base.sha256

.PHONY: base-$(1) base-sums-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call base_level,$(level))))
base: $(foreach level,$(LEVELS),base-$(level))
base-sums: $(foreach level,$(LEVELS),base-sums-$(level))
.PHONY: base base-sums

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every level from its RTL to GDS with its views, the sign-off command on
# each, then the hand-off views, the project's own scripts and the start of
# a metal-only change against its sums. The slice's base is copied and
# checked ahead of its sign-off, whose frozen check starts from it. The
# top's final layout is the
# change of release 1.3 on release 1.2's base, so its stage builds the base
# first. Each level runs in a make of its own, so that the top reads the
# slice's views as they are then.
signoff:
	$(MAKE) final-pos_slice abstract-pos_slice views-pos_slice base-pos_slice
	$(MAKE) signoff-pos_slice
	$(MAKE) final-hawkshead_pos abstract-hawkshead_pos views-hawkshead_pos bumps
	$(MAKE) signoff-hawkshead_pos
	$(MAKE) handoff
	$(MAKE) -k signoff-scripts base

# The project's own scripts on the final layouts and netlists, and the
# slice's timing models against flat timing
signoff-scripts: scan-shift four-state flat-timing model-compare cells check-routed-pos_slice \
    check-routed-hawkshead_pos eco-file test-eco-file

.PHONY: signoff signoff-scripts

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The placed slice is proved against the RTL, and each level's constraints
# are held to its limits on the placed layout or the netlist.
ci: validate test-cell-report test-spare-report test-gate-free-lib signoff-bench synth place-pos_slice check-pos_slice \
    equiv-placed sdc-check cells

all: kit synth cells

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------

# Small copies of the routed pictures of both levels, committed for the
# README, and of the spare groups on the placed cells
ROUTED_TOP_PICTURE   = $(call layout_work,hawkshead_pos)/reports/asap7/hawkshead_pos/base/hawkshead_pos_routed.png
ROUTED_SLICE_PICTURE = $(call layout_work,pos_slice)/reports/asap7/pos_slice/base/pos_slice_routed.png
SPARES_TOP_PICTURE   = $(call layout_work,hawkshead_pos)/reports/asap7/hawkshead_pos/base/hawkshead_pos_spares.png
SPARES_SLICE_PICTURE = $(call layout_work,pos_slice)/reports/asap7/pos_slice/base/pos_slice_spares.png
picture: $(ROUTED_TOP_PICTURE) $(ROUTED_SLICE_PICTURE) $(SPARES_TOP_PICTURE) $(SPARES_SLICE_PICTURE)
	mkdir -p doc/images
	convert $(ROUTED_TOP_PICTURE) -resize 720x -strip \
	  -set comment "generated by make picture from the routed hawkshead_pos" \
	  doc/images/hawkshead_pos_routed.png
	convert $(ROUTED_SLICE_PICTURE) -resize 240x -strip \
	  -set comment "generated by make picture from the routed pos_slice" \
	  doc/images/pos_slice_routed.png
	convert $(SPARES_TOP_PICTURE) -resize 1200x -strip \
	  -set comment "generated by make picture from the routed hawkshead_pos, spare groups in red" \
	  doc/images/hawkshead_pos_spares.png
	convert $(SPARES_SLICE_PICTURE) -resize 480x -strip \
	  -set comment "generated by make picture from the routed pos_slice, spare groups in red" \
	  doc/images/pos_slice_spares.png
.PHONY: picture

clean:
	rm -rf $(addprefix build/,kit tests signoff tb model $(LEVELS))

.PHONY: ci all clean
