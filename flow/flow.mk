# ============================================================================
# flow.mk : layout stages of both levels
# ============================================================================

FLOW_DIR     := $(CURDIR)/flow
LAYOUT_CORES ?= 4
LAYOUT_LEVELS = pos_slice hawkshead_pos

# Netlist and functional constraints of each level
pos_slice_NETLIST     ?= build/pos_slice/synth/pos_slice.v
pos_slice_SDC         ?= constraints/pos_slice.func.sdc
hawkshead_pos_NETLIST ?= build/hawkshead_pos/synth/hawkshead_pos.v
hawkshead_pos_SDC     ?= constraints/hawkshead_pos.func.sdc

# The layout of the top leaves scan_en and test_mode free, so that repair
# gives their ten thousand loads a buffer tree. Under case analysis their
# nets keep every load unbuffered. Sign-off holds them by mode.
pos_slice_LAYOUT_SDC     ?= $(pos_slice_SDC)
hawkshead_pos_LAYOUT_SDC ?= build/hawkshead_pos/layout.func.sdc

build/hawkshead_pos/layout.func.sdc: $(hawkshead_pos_SDC)
	mkdir -p $(@D)
	grep -v -E 'set_case_analysis .*(scan_en|test_mode)' $< > $@

# Restricted cell list, no flop that lacks a scan twin, and no delay cell
# in placement's repairs, where it only slows long wires
LAYOUT_DONT_USE = $(strip $(KIT_DONT_USE)) DFFHQx4* DFFLQx4* HB*

# The list goes to the flow through the environment, which keeps the
# command lines in the logs short. It is set with = and not ?=, because a
# make that starts another passes the list on as it was before the kit step
# wrote it, and the inner make would then keep that empty list.
export LAYOUT_DONT_USE

# Every cell that the kit step removes must be in the list that the flow gets.
define check_layout_dont_use
	@for cell in $$(cat build/kit/dont_use.txt); do \
	  case " $$LAYOUT_DONT_USE " in *" $$cell "*) ;; \
	    *) echo "the layout's dont-use list lacks $$cell of the restricted list"; exit 1 ;; esac; \
	done
endef

# The hand-off views and the routed ECO are timed on sign-off's extraction.
SIGNOFF_EXTRACTOR ?= $(shell command -v openroad)
export SIGNOFF_EXTRACTOR

# The SDC views pick their reference pins with sign-off's timer.
SIGNOFF_TIMER ?= $(SIGNOFF_EXTRACTOR)

layout_work    = $(CURDIR)/build/$(1)/flow
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base

# The final layout of each level: the slice's own, and at the top the
# metal-only change on release 1.2's base layers (flow/eco.mk)
pos_slice_FINAL_VARIANT     := base
hawkshead_pos_FINAL_VARIANT := eco
final_results = $(call layout_work,$(1))/results/asap7/$(1)/$($(1)_FINAL_VARIANT)
final_reports = $(call layout_work,$(1))/reports/asap7/$(1)/$($(1)_FINAL_VARIANT)

# Stock flow with the level's settings
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) \
  FLOW_DIR=$(FLOW_DIR) \
  ABSTRACT_DIR=$(CURDIR)/build/$(1)/abstract \
  SLICE_ABSTRACT_DIR=$(CURDIR)/build/pos_slice/abstract \
  SLICE_GDS=$(call layout_results,pos_slice)/6_final.gds \
  TOOL_TCL=$($(1)_TOOL_TCL) \
  NUM_CORES=$(LAYOUT_CORES) \
  SDC_FILE=$(abspath $($(1)_LAYOUT_SDC)) \
  DONT_USE_CELLS="$$LAYOUT_DONT_USE" \
  OPENROAD_EXE=$(OPENROAD_EXE)

# Run one of the flow's own scripts in the level's environment
layout_script = $(call layout_make,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# The same on the level's final layout
final_script = $(call layout_make,$(1)) FLOW_VARIANT=$($(1)_FINAL_VARIANT) run RUN_SCRIPT=$(2) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define layout_level

# Stages go by the content of their inputs, through stamps that are written
# only when that content changes.
build/$(1)/flow/inputs_synth.sha: FORCE build/kit/cells.tsv $($(1)_NETLIST) $($(1)_LAYOUT_SDC)
	$$(check_layout_dont_use)
	$$(call content_stamp,$($(1)_NETLIST) $($(1)_LAYOUT_SDC) build/kit/dont_use.txt,$$(LAYOUT_DONT_USE))

build/$(1)/flow/inputs_floorplan.sha: FORCE
	$$(call content_stamp,$(addprefix $(FLOW_DIR)/$(1)/,config.mk outline.tcl macros.tcl pdn.tcl) \
	  $(wildcard $(FLOW_DIR)/$(1)/pass_through.tcl) $($(1)_TOOL_TCL) \
	  $(addprefix $(FLOW_DIR)/scripts/,scan_cells.tcl scan_swap.tcl macro_sizes.tcl taps.tcl routing_layers.tcl),)

build/$(1)/flow/inputs_place.sha: FORCE
	$$(call content_stamp,$(FLOW_DIR)/$(1)/pins.tcl $(FLOW_DIR)/spares.plan \
	  $(addprefix $(FLOW_DIR)/scripts/,scan_stitch.tcl spares.tcl repair_placed.tcl write_placed.tcl report_placed.tcl layout_image.tcl),)

$(call layout_results,$(1))/1_synth.odb: build/$(1)/flow/inputs_synth.sha
	mkdir -p $(call layout_results,$(1))
	cp $($(1)_NETLIST) $(call layout_results,$(1))/1_2_yosys.v
	cp $($(1)_LAYOUT_SDC) $(call layout_results,$(1))/1_2_yosys.sdc
	$$(call layout_make,$(1)) do-1_synth

$(call layout_results,$(1))/2_floorplan.odb: $(call layout_results,$(1))/1_synth.odb \
    build/$(1)/flow/inputs_floorplan.sha
	$$(call layout_make,$(1)) do-floorplan

$(call layout_results,$(1))/3_place.odb: $(call layout_results,$(1))/2_floorplan.odb \
    build/$(1)/flow/inputs_place.sha
	$$(call layout_make,$(1)) do-place
	$$(call layout_script,$(1),$(FLOW_DIR)/scripts/report_placed.tcl)
	QT_QPA_PLATFORM=offscreen $$(call layout_make,$(1)) OPENROAD_EXE=$(shell command -v openroad) \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

.PHONY: floorplan-$(1) place-$(1) report-$(1) check-$(1)
floorplan-$(1): $(call layout_results,$(1))/2_floorplan.odb
place-$(1): $(call layout_results,$(1))/3_place.odb

report-$(1):
	$$(call layout_script,$(1),$(FLOW_DIR)/scripts/report_placed.tcl)

check-$(1): $(call layout_results,$(1))/3_place.odb
	$$(call layout_script,$(1),$(CURDIR)/scripts/check_placed.tcl)
	$$(call layout_script,$(1),$(CURDIR)/scripts/check_floorplan.tcl)

endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

floorplan: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level))
place: $(foreach level,$(LAYOUT_LEVELS),place-$(level))

.PHONY: floorplan place


# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

# Levels that go on past placement
ROUTED_LEVELS = pos_slice hawkshead_pos

# Tree cells: the restricted list's RVT and LVT buffers and inverters
LAYOUT_CLOCK_BUFFERS = $(filter BUF% INV% CKINV%,$(KIT_CLOCK_CELLS))

define layout_finish

build/$(1)/flow/inputs_cts.sha: FORCE
	$$(call content_stamp,$(FLOW_DIR)/$(1)/cts.mk $($(1)_LAYOUT_SDC) build/kit/clock_cells.txt \
	  $(addprefix $(FLOW_DIR)/scripts/,cts_prepare.tcl cts_repair.tcl scan_cells.tcl scan_restitch.tcl spare_flops.tcl \
	  spares.tcl report_stage.tcl),)

build/$(1)/flow/inputs_route.sha: FORCE
	$$(call content_stamp,$(FLOW_DIR)/$(1)/route.mk $(FLOW_DIR)/scripts/report_stage.tcl \
	  $(addprefix $(FLOW_DIR)/scripts/,eco_hold.tcl hold_endpoints.tcl extract.tcl) \
	  $(wildcard $(FLOW_DIR)/$(1)/bus_layers.tcl),)

build/$(1)/flow/inputs_final.sha: FORCE
	$$(call content_stamp,$(FLOW_DIR)/$(1)/route.mk \
	  $(addprefix $(FLOW_DIR)/scripts/,routed_image.tcl gds_fixed_dates.py),)

# The hook reads the constraints again once the tree is built, and the flow
# has dropped SDC_FILE by then, so the path goes under a name of its own.
$(call layout_results,$(1))/4_cts.odb: $(call layout_results,$(1))/3_place.odb \
    build/$(1)/flow/inputs_cts.sha
	$$(call layout_make,$(1)) LEVEL_SDC=$(abspath $($(1)_LAYOUT_SDC)) \
	  CTS_BUF_LIST="$$(LAYOUT_CLOCK_BUFFERS)" do-cts
	$$(call layout_script,$(1),$(FLOW_DIR)/scripts/report_stage.tcl) \
	  REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_cts_report

$(call layout_results,$(1))/5_1_grt.odb: $(call layout_results,$(1))/4_cts.odb \
    build/$(1)/flow/inputs_route.sha
	$$(call layout_make,$(1)) do-5_1_grt
	$$(call layout_script,$(1),$(FLOW_DIR)/scripts/report_stage.tcl) \
	  REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_grt_report

# The routed ECO times hold on the level's constraints, one corner a session.
$(call layout_results,$(1))/5_route.odb: $(call layout_results,$(1))/5_1_grt.odb
	$$(call layout_make,$(1)) LEVEL_SDC=$(abspath $($(1)_LAYOUT_SDC)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call layout_results,$(1))/6_final.gds: $(call layout_results,$(1))/5_route.odb \
    build/$(1)/flow/inputs_final.sha
	$$(call layout_make,$(1)) do-finish
	$$(call layout_make,$(1)) do-gds
	python3 $(FLOW_DIR)/scripts/gds_fixed_dates.py $$@

$(call final_reports,$(1))/$(1)_routed.png: $(call final_results,$(1))/6_final.gds
	QT_QPA_PLATFORM=offscreen $$(call layout_make,$(1)) OPENROAD_EXE=$(shell command -v openroad) \
	  FLOW_VARIANT=$($(1)_FINAL_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_image.tcl RUN_LOG_NAME_STEM=routed_image

# Spare groups marked in red on the placed cells. The scratch session
# deletes cells from its own copy of the layout and saves nothing.
$(call layout_work,$(1))/reports/asap7/$(1)/base/$(1)_spares.png: $(call layout_results,$(1))/6_final.gds \
    $(FLOW_DIR)/scripts/spares_image.tcl
	QT_QPA_PLATFORM=offscreen $$(call layout_make,$(1)) OPENROAD_EXE=$(shell command -v openroad) \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/spares_image.tcl RUN_LOG_NAME_STEM=spares_image
	cd $$(@D) && convert $(1)_spares_only.png $(1)_spares_empty.png -compose difference -composite \
	  -colorspace gray -threshold 10% -morphology Dilate Disk:3 $(1)_spares_mask.png
	cd $$(@D) && convert $(1)_spares_cells.png \( +clone -fill '#ff2020' -colorize 100 \) \
	  $(1)_spares_mask.png -composite $(1)_spares.png

# Delays of changes built from the spares, timed at SS on the placed
# layout, from which the plan's reaches are derived
build/$(1)/spare_timing.txt: $(call layout_results,$(1))/3_place.odb $(FLOW_DIR)/scripts/spare_timing.tcl
	$$(call layout_script,$(1),$(FLOW_DIR)/scripts/spare_timing.tcl) \
	  SPARE_TIMING_DB=$(call layout_results,$(1))/3_place.odb SPARE_TIMING_SDC=$(abspath $($(1)_SDC)) \
	  SPARE_TIMING_FLOOR=62.5 SPARE_TIMING_OUT=$(CURDIR)/$$@

# Floorplan, scan and placement targets held on the routed layout, with
# the functional constraints as sign-off reads them
check-routed-$(1): $(call final_results,$(1))/6_final.gds
	$$(call final_script,$(1),$(CURDIR)/scripts/check_placed.tcl) \
	  CHECK_ODB=$(call final_results,$(1))/6_final.odb CHECK_SDC=$(abspath $($(1)_SDC)) \
	  RUN_LOG_NAME_STEM=check_placed_routed
	$$(call final_script,$(1),$(CURDIR)/scripts/check_floorplan.tcl) \
	  CHECK_ODB=$(call final_results,$(1))/6_final.odb RUN_LOG_NAME_STEM=check_floorplan_routed

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) check-routed-$(1) spares-picture-$(1) spare-timing-$(1)
spare-timing-$(1): build/$(1)/spare_timing.txt
spares-picture-$(1): $(call layout_work,$(1))/reports/asap7/$(1)/base/$(1)_spares.png
cts-$(1): $(call layout_results,$(1))/4_cts.odb
grt-$(1): $(call layout_results,$(1))/5_1_grt.odb
route-$(1): $(call layout_results,$(1))/5_route.odb
final-$(1): $(call final_reports,$(1))/$(1)_routed.png

endef

$(foreach level,$(ROUTED_LEVELS),$(eval $(call layout_finish,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The top's own views serve the chip's integration.
PARTITION_LEVELS = pos_slice hawkshead_pos

define partition_views

build/$(1)/flow/inputs_abstract.sha: FORCE
	$$(call content_stamp,$($(1)_SDC) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/extract.tcl,)

# The views come from the routed partition. Its parasitics are extracted
# once by OpenROAD, as sign-off extracts them, because views written on the
# place-and-route tool's extraction read hold on the inputs too well. Each
# corner's Liberty is written in a session with that corner alone, since
# with several loaded every view takes the slow clock-to-output. The
# constraints lose set_driving_cell, whose cell delay the timing model
# would add to every arc.
build/$(1)/abstract/$(1).lef: $(call final_results,$(1))/6_final.gds build/$(1)/flow/inputs_abstract.sha
	mkdir -p build/$(1)/abstract
	grep -v set_driving_cell $($(1)_SDC) > build/$(1)/abstract/$(1).abstract.sdc
	$$(call final_script,$(1),$(FLOW_DIR)/scripts/extract.tcl) OPENROAD_EXE=$(SIGNOFF_EXTRACTOR) \
	  EXTRACT_DEF=$(call final_results,$(1))/6_final.def EXTRACT_SPEF=$(CURDIR)/build/$(1)/abstract/$(1).spef \
	  RUN_LOG_NAME_STEM=abstract_parasitics
	$$(foreach corner,slow typical fast,SIGNOFF_ROLE=$$(corner) \
	  $$(call final_script,$(1),$(FLOW_DIR)/scripts/abstract.tcl) ABSTRACT_CORNER=$$(corner) \
	  RUN_LOG_NAME_STEM=abstract_$$(corner) &&) true

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/abstract/$(1).lef

endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call partition_views,$(level))))
abstract: $(foreach level,$(PARTITION_LEVELS),abstract-$(level))
.PHONY: abstract

# The top places the slices from their views, and goes again only when
# their content changes.
build/hawkshead_pos/flow/inputs_slice.sha: FORCE build/pos_slice/abstract/pos_slice.lef
	$(call content_stamp,$(addprefix build/pos_slice/abstract/,pos_slice.lef \
	  pos_slice_slow.lib pos_slice_typical.lib pos_slice_fast.lib),)

$(call layout_results,hawkshead_pos)/1_synth.odb: build/hawkshead_pos/flow/inputs_slice.sha

# The slices' layout is merged into the top's GDS.
$(call layout_results,hawkshead_pos)/6_final.gds: $(call layout_results,pos_slice)/6_final.gds
