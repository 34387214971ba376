# ============================================================================
# eco.mk : metal-only change of the top on release 1.2's layers
# ============================================================================

# The top's base is release 1.2's routed layout, rebuilt from this checkout
# and held to the committed sums. The change runs as a flow variant of its
# own, from the ECO file through the final report and GDS.
ECO_LEVEL     := hawkshead_pos
ECO_VARIANT   := eco
ECO_FILE      := eco/hawkshead_pos.eco
ECO_BUILT     := build/hawkshead_pos/eco/hawkshead_pos.eco
ECO_WORK      := build/hawkshead_pos/eco/work
ECO_RESULTS    = $(call layout_work,$(ECO_LEVEL))/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_BASE_ODB   = build/base/$(ECO_LEVEL)/$(ECO_LEVEL).odb
ECO_CHECKED    = build/base/$(ECO_LEVEL)/checked

# Distance between repeaters on a long net, in um, and the period that the
# patch's mapping aims at, in ps
ECO_HOP_UM     := 60
ECO_MAP_PERIOD := 450

# A group holds one cell of each AOI and OAI master but three NAND2 and four
# INVx1, so the mapping pays for a master by its scarcity to the power
# below, and the cones stay within fewer groups (run r35).
ECO_MAP_WEIGHT := 0

# The read-error counter and its registered event are built in the tile of
# groups nearest to them, as the plan places a counter (specification,
# section 15.2).
ECO_CLUSTERS := counter:u_lite_regs\.read_error_.*::tile:300

$(ECO_CHECKED): $(ECO_BASE_ODB) views/$(ECO_LEVEL)/$(ECO_LEVEL).base.sha256
	grep -v '^#' views/$(ECO_LEVEL)/$(ECO_LEVEL).base.sha256 | (cd build/base/$(ECO_LEVEL) && sha256sum --strict -c -)
	touch $@

# ----------------------------------------------------------------------------
# ECO file
# ----------------------------------------------------------------------------

ECO_GENERATOR = python3 -B $(FLOW_DIR)/scripts/eco_cones.py \
  --base build/base/$(ECO_LEVEL)/$(ECO_LEVEL).v --base-def build/base/$(ECO_LEVEL)/$(ECO_LEVEL).def \
  $(addprefix --lib ,$(call vt_libraries,$(SYNTH_VTS))) \
  $(addprefix --lef ,$(call sram_lefs,$(hawkshead_pos_SRAMS)) build/pos_slice/abstract/pos_slice.lef) \
  --plan $(FLOW_DIR)/spares.plan --clocks "$(hawkshead_pos_CLOCKS)" --hop $(ECO_HOP_UM) --period $(ECO_MAP_PERIOD) --fanout 3 --near 8 --search 15 \
  --weight $(ECO_MAP_WEIGHT) $(addprefix --map-lib ,$(call vt_libraries,RVT)) \
  $(foreach cluster,$(ECO_CLUSTERS),--cluster '$(cluster)') \
  --map-command "$(ECO_MAP_COMMAND)"

# The generator must write the committed file again, byte for byte.
$(ECO_BUILT): $(ECO_CHECKED) build/hawkshead_pos/eco/synth/hawkshead_pos.v $(FLOW_DIR)/scripts/eco_cones.py \
    $(FLOW_DIR)/spares.plan $(FLOW_DIR)/eco.mk tools/eco_map.tcl
	$(ECO_GENERATOR) --new build/hawkshead_pos/eco/synth/hawkshead_pos.v --work $(ECO_WORK) --out $@.new \
	  | tee build/hawkshead_pos/eco/generator.log
	mv $@.new $@

eco-file: $(ECO_BUILT)
	cmp $(ECO_BUILT) $(ECO_FILE) || { echo "the generator's ECO file differs from $(ECO_FILE)"; exit 1; }

eco-file-commit: $(ECO_BUILT)
	cp $(ECO_BUILT) $(ECO_FILE)

.PHONY: eco-file eco-file-commit

# ----------------------------------------------------------------------------
# Apply, route and finish
# ----------------------------------------------------------------------------

ECO_LAYOUT = $(call layout_make,$(ECO_LEVEL)) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_CHECKED) $(ECO_FILE) $(FLOW_DIR)/scripts/eco_apply.tcl | eco-file
	mkdir -p $(ECO_RESULTS)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_ODB=$(CURDIR)/$(ECO_BASE_ODB) ECO_FILE=$(CURDIR)/$(ECO_FILE) \
	  ECO_SDC=$(call layout_results,$(ECO_LEVEL))/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_LAYOUT) do-6_report
	$(ECO_LAYOUT) do-gds
	python3 $(FLOW_DIR)/scripts/gds_fixed_dates.py $@

eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

.PHONY: eco-route eco-final

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A new netlist that lacks one of the base's registers, here by a new name,
# is no metal-only change, and the generator must stop on it.
ECO_TEST_DIR := build/tests/eco_missing_register

test-eco-file: $(ECO_CHECKED) build/hawkshead_pos/eco/synth/hawkshead_pos.v
	mkdir -p $(ECO_TEST_DIR)
	sed 's/u_lite_slave\.bvalid_q\$$_DFFE_PP_ /u_lite_slave.bvalid_renamed$$_DFFE_PP_ /' \
	  build/hawkshead_pos/eco/synth/hawkshead_pos.v > $(ECO_TEST_DIR)/missing_register.v
	grep -q 'u_lite_slave.bvalid_renamed' $(ECO_TEST_DIR)/missing_register.v
	! $(ECO_GENERATOR) --new $(ECO_TEST_DIR)/missing_register.v --work $(ECO_TEST_DIR)/work \
	  --out $(ECO_TEST_DIR)/missing_register.eco > $(ECO_TEST_DIR)/generator.log 2>&1
	grep 'register u_lite_slave.bvalid_q\$$_DFFE_PP_ of the base is missing' $(ECO_TEST_DIR)/generator.log
	@echo "ECO generator case: failed as expected"

.PHONY: test-eco-file

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The used spares and the rerouted nets in red over the placed cells. The
# scratch session deletes cells and wires from its own copy and saves
# nothing.
ECO_PICTURE = $(call layout_work,$(ECO_LEVEL))/reports/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)/$(ECO_LEVEL)_eco.png

$(ECO_PICTURE): $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/scripts/eco_image.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_LAYOUT) OPENROAD_EXE=$(shell command -v openroad) \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_image.tcl RUN_LOG_NAME_STEM=eco_image ECO_FILE=$(CURDIR)/$(ECO_FILE)
	cd $(@D) && convert $(ECO_LEVEL)_eco_only.png $(ECO_LEVEL)_eco_empty.png -compose difference -composite \
	  -colorspace gray -threshold 2% -morphology Dilate Disk:3 $(ECO_LEVEL)_eco_mask.png
	cd $(@D) && convert $(ECO_LEVEL)_eco_cells.png \( +clone -fill '#ff2020' -colorize 100 \) \
	  $(ECO_LEVEL)_eco_mask.png -composite $(ECO_LEVEL)_eco.png

eco-picture: $(ECO_PICTURE)
	convert $(ECO_PICTURE) -resize 1200x -strip \
	  -set comment "generated by make eco-picture from the routed change, used spares and rerouted nets in red" \
	  doc/images/hawkshead_pos_eco.png

.PHONY: eco-picture

# ----------------------------------------------------------------------------
# The change's paths against the base's
# ----------------------------------------------------------------------------

# Setup at SS at every endpoint that the change joins, on the base and on
# the change, each extracted by sign-off's extraction, for the comparison
# with the plan's reach (specification, section 15.6).
ECO_PATHS_DIR := build/hawkshead_pos/eco/paths

# Registers of the base whose D pin moves, and the spare flops that take
# the new registers, which have no path in the base
$(ECO_PATHS_DIR)/endpoints.txt: $(ECO_FILE) $(FLOW_DIR)/eco.mk
	mkdir -p $(@D)
	awk '$$1 == "connect" && $$3 == "D" { gsub(/\\/, "", $$2); print $$2 "/" $$3 }' $(ECO_FILE) \
	  | sort -u > $(@D)/base_endpoints.txt
	{ cat $(@D)/base_endpoints.txt; awk '$$1 == "spare" && /# register / { print $$2 "/D" }' $(ECO_FILE); } \
	  | sort -u > $@

# $(call eco_paths,NAME,DEF,ENDPOINTS)
define eco_paths
	$(call layout_script,$(ECO_LEVEL),$(FLOW_DIR)/scripts/extract.tcl) OPENROAD_EXE=$(SIGNOFF_EXTRACTOR) \
	  EXTRACT_DEF=$(abspath $(2)) EXTRACT_SPEF=$(CURDIR)/$(ECO_PATHS_DIR)/$(1).spef RUN_LOG_NAME_STEM=eco_paths_extract_$(1)
	SIGNOFF_ROLE=slow $(call layout_script,$(ECO_LEVEL),$(FLOW_DIR)/scripts/eco_paths.tcl) OPENROAD_EXE=$(SIGNOFF_TIMER) \
	  PATHS_DEF=$(abspath $(2)) PATHS_SPEF=$(CURDIR)/$(ECO_PATHS_DIR)/$(1).spef \
	  PATHS_SDC=$(abspath $(hawkshead_pos_SDC)) PATHS_ENDPOINTS=$(CURDIR)/$(ECO_PATHS_DIR)/$(3) \
	  PATHS_OUT=$(CURDIR)/$(ECO_PATHS_DIR)/$(1).txt RUN_LOG_NAME_STEM=eco_paths_$(1)
endef

$(ECO_PATHS_DIR)/compare.txt: $(ECO_PATHS_DIR)/endpoints.txt $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/scripts/eco_paths.tcl
	$(call eco_paths,eco,$(ECO_RESULTS)/6_final.def,endpoints.txt)
	$(call eco_paths,base,build/base/$(ECO_LEVEL)/$(ECO_LEVEL).def,base_endpoints.txt)
	join -a 1 <(sort $(ECO_PATHS_DIR)/eco.txt) <(sort $(ECO_PATHS_DIR)/base.txt) \
	  | awk '{ added = (NF == 5) ? sprintf("%.1f", $$2 - $$4) : "--"; \
	           print $$1, $$3, (NF == 5) ? $$5 : "--", added }' > $@
	cat $@

eco-compare: $(ECO_PATHS_DIR)/compare.txt

.PHONY: eco-compare
