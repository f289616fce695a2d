# Revision B1 checks

B1_OUT = $(BUILD)/$(LEVEL)_b1
B1_HOLD_SDC = $(ROOT)/constraints/b1_hold.sdc

# the B1 layout against the A0 layout that the ECO started from
ECO_A0_DEF = $(OUT)/final.def
ECO_B1_DEF = $(B1_OUT)/final.def
ECO_LEFS = $(CELL_LEF_FILES) $(ADDITIONAL_LEFS)
ECO_JUDGE = python3 $(ROOT)/scripts/check_eco.py

.PHONY: eco-check
eco-check:
	@$(ECO_JUDGE) --level $(LEVEL) --a0 $(ECO_A0_DEF) --b1 $(ECO_B1_DEF) --lef $(ECO_LEFS)

# The check must also be seen to fail. The bad case breaks four items and keeps
# the VSS wires, and the good case shows that a legal ECO passes.
ECO_CASES = $(ROOT)/tests/cases/check_eco
ECO_CASE_JUDGE = $(ECO_JUDGE) --level eco_case --a0 $(ECO_CASES)/a0.def \
  --lef $(CELL_LEF_FILES) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_BAD_LOG = $(BUILD)/eco_check_fails.log

.PHONY: eco-check-fails
eco-check-fails:
	@mkdir -p $(BUILD)
	@echo "eco-check: a legal ECO"
	@$(ECO_CASE_JUDGE) --b1 $(ECO_CASES)/good_b1.def > $(ECO_BAD_LOG) || { \
	  cat $(ECO_BAD_LOG); echo "eco-check: failed a legal ECO" >&2; false; }
	@echo "eco-check: an ECO that breaks four items"
	@if $(ECO_CASE_JUDGE) --b1 $(ECO_CASES)/bad_b1.def | tee $(ECO_BAD_LOG); then \
	  echo "eco-check: passed an ECO that breaks four items" >&2; false; fi
	@test "$$(grep -c '^eco-check: FAIL' $(ECO_BAD_LOG))" = 4 && \
	  grep -q '^eco-check: FAIL changed_cells ' $(ECO_BAD_LOG) && \
	  grep -q '^eco-check: FAIL displacement ' $(ECO_BAD_LOG) && \
	  grep -q '^eco-check: FAIL macros ' $(ECO_BAD_LOG) && \
	  grep -q '^eco-check: FAIL supply_wires VDD ' $(ECO_BAD_LOG) || { \
	  echo "eco-check: the bad ECO failed, but not on exactly the four items, see $(ECO_BAD_LOG)" >&2; false; }
	@echo "eco-check: an empty B1 DEF"
	@if $(ECO_CASE_JUDGE) --b1 /dev/null | tee $(ECO_BAD_LOG); then \
	  echo "eco-check: passed an empty DEF" >&2; false; fi
	@grep -q '^eco-check: FAIL def B1 ' $(ECO_BAD_LOG) || { \
	  echo "eco-check: the empty DEF failed, but not as unread, see $(ECO_BAD_LOG)" >&2; false; }
	@echo "eco-check: no B1 DEF"
	@if $(ECO_CASE_JUDGE) --b1 $(BUILD)/no_such_folder/final.def > /dev/null; then \
	  echo "eco-check: passed with no DEF" >&2; false; fi
	@echo "eco-check: failed on the bad ECOs, as it must"

# the B1 layout measured like A0's, with the B1 overlay in both modes
# The sign-off judges B1's data transitions and hold slack against its own limits,
# so the cells that B1 would still touch are only reported, and a hold endpoint
# counts there when its slack is below 0 ps.
# The wires are the flow's own extraction of the B1 layout unless B1_LAYOUT_SPEF names
# others, such as the SPEF files of B1's sign-off run, where make signoff takes them.
B1_LAYOUT_SPEF ?= $(B1_OUT)/final_%.spef
B1_VIEW_LIBS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)_b1/views/$(partition)_SS.lib)

.PHONY: layout-check-b1
layout-check-b1:
	@echo "layout-check: revision B1 of $(LEVEL) in $(B1_OUT)"
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) layout-check LOGS=$(B1_OUT)/logs LAYOUT_CHECK_DIR=$(B1_OUT)/checks \
	  LAYOUT_ODB=$(B1_OUT)/final.odb LAYOUT_SPEF=$(B1_LAYOUT_SPEF) \
	  LAYOUT_FUNC_SDCS='$(FUNC_SDC) $(B1_HOLD_SDC)' LAYOUT_SHIFT_SDCS='$(SHIFT_SDC) $(B1_HOLD_SDC)' \
	  B1_HOLD_SLACK_PS=0 LAYOUT_JUDGE_OPTIONS='--report-only b1_cells' \
	  $(if $(filter $(LEVEL),$(PARTITIONS)),,PARTITION_LIBS='$(B1_VIEW_LIBS)' ADDITIONAL_LIBS='$(B1_VIEW_LIBS)')
