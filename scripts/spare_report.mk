# ============================================================================
# spare_report.mk : spare report cases
# ============================================================================

SPARE_CASE_DIR  := tests/cases/spares
SPARE_TEST_DIR  := build/tests/spares
SPARE_CASE_LEF  := $(SPARE_CASE_DIR)/cells.lef
SPARE_CASE_PLAN := $(SPARE_CASE_DIR)/spares.plan

# $(call spare_case_report,NAME,DEF,PLAN): the report of one case, with its
# messages in NAME.log
spare_case_report = python3 -B scripts/spare_report.py --def $(SPARE_CASE_DIR)/$(2).def \
  --lef $(SPARE_CASE_LEF) --plan $(3) --level $(1) --out $(SPARE_TEST_DIR)/$(1).txt \
  2> $(SPARE_TEST_DIR)/$(1).log

# $(call spare_bad_case,NAME,DEF,PLAN,EXPECTED MESSAGE): the report must
# exit 1, end on SPARES FAIL and give that message
define spare_bad_case
	@status=0; $(call spare_case_report,$(1),$(2),$(3)) || status=$$?; \
	  [ $$status = 1 ] || { echo "$(1): exit status $$status on a bad input"; exit 1; }
	@[ "$$(tail -n 1 $(SPARE_TEST_DIR)/$(1).txt)" = "SPARES FAIL" ] \
	  || { echo "$(1): the report does not end on SPARES FAIL"; exit 1; }
	@grep -q -F -- '$(4)' $(SPARE_TEST_DIR)/$(1).txt \
	  || { echo "$(1): failed without '$(4)'"; cat $(SPARE_TEST_DIR)/$(1).log; exit 1; }
	@echo "$(1): failed as expected: $$(head -n 1 $(SPARE_TEST_DIR)/$(1).log)"
endef

# The good case must pass on known figures and give the same bytes twice.
test-spare-report:
	@rm -rf $(SPARE_TEST_DIR)
	@mkdir -p $(SPARE_TEST_DIR)
	@$(call spare_case_report,pass,pass,$(SPARE_CASE_PLAN)) \
	  || { echo "pass: failed on a good input"; cat $(SPARE_TEST_DIR)/pass.txt; exit 1; }
	@grep -q -x 'FIGURE pass_spare_groups 2' $(SPARE_TEST_DIR)/pass.txt
	@grep -q -x 'FIGURE pass_spare_area_um2 1.225' $(SPARE_TEST_DIR)/pass.txt
	@grep -q -x 'FIGURE pass_spare_reach_pair_um 14.34' $(SPARE_TEST_DIR)/pass.txt
	@cp $(SPARE_TEST_DIR)/pass.txt $(SPARE_TEST_DIR)/pass.first.txt
	@$(call spare_case_report,pass,pass,$(SPARE_CASE_PLAN))
	@cmp -s $(SPARE_TEST_DIR)/pass.first.txt $(SPARE_TEST_DIR)/pass.txt \
	  || { echo "pass: two runs differ"; exit 1; }
	@echo "pass: $$(tail -n 1 $(SPARE_TEST_DIR)/pass.txt)"
	@$(call spare_case_report,tiles,pass,$(SPARE_CASE_DIR)/tiles.plan) \
	  || { echo "tiles: failed on a good input"; cat $(SPARE_TEST_DIR)/tiles.txt; exit 1; }
	@grep -q -x 'FIGURE tiles_spare_reach_pair_um 14.34' $(SPARE_TEST_DIR)/tiles.txt
	@echo "tiles: $$(tail -n 1 $(SPARE_TEST_DIR)/tiles.txt)"
	@$(call spare_case_report,used,used,$(SPARE_CASE_PLAN)) \
	  || { echo "used: failed on a good input"; cat $(SPARE_TEST_DIR)/used.txt; exit 1; }
	@grep -q -x 'FIGURE used_spares_used 2' $(SPARE_TEST_DIR)/used.txt
	@grep -q -x 'FIGURE used_spare_kept_pair_pct 0.00' $(SPARE_TEST_DIR)/used.txt
	@echo "used: $$(tail -n 1 $(SPARE_TEST_DIR)/used.txt)"
	$(call spare_bad_case,far_cell,far_cell,$(SPARE_CASE_PLAN),gate reaches 21.54 um at u_core/far_and)
	$(call spare_bad_case,foreign_spare,foreign_spare,$(SPARE_CASE_PLAN),which the plan does not list)
	$(call spare_bad_case,unplaced,unplaced,$(SPARE_CASE_PLAN),component u_core/and_0 is not placed)
	$(call spare_bad_case,unknown_master,unknown_master,$(SPARE_CASE_PLAN),no LEF defines the master of u_core/nand_7)
	$(call spare_bad_case,no_groups,no_groups,$(SPARE_CASE_PLAN),no spare group in the layout)
	$(call spare_bad_case,unparsed_line,unparsed_line,$(SPARE_CASE_PLAN),unparsed component)
	$(call spare_bad_case,truncated,truncated,$(SPARE_CASE_PLAN),the file is cut short)
	$(call spare_bad_case,malformed_plan,pass,$(SPARE_CASE_DIR)/malformed.plan,unparsed term nand1 of kind pair)
	$(call spare_bad_case,tiles_apart,pass,$(SPARE_CASE_DIR)/tiles_apart.plan,pair has no tile of 2 groups within 2.00 um)
	$(call spare_bad_case,used_tied,used_tied,$(SPARE_CASE_PLAN),used spare input spare_g000_nand0/B is still on the tie net of its group)
	@echo "spare report cases: 3 passed, 10 failed as expected"

.PHONY: test-spare-report
