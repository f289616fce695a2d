# Final layout checks

LAYOUT_CHECK_DIR = $(OUT)/checks
LAYOUT_ODB = $(RESULTS)/6_final.odb
# A % in the SPEF path stands for the corner. The flow's own extraction is the
# default; make signoff gives each level the SPEF files of its sign-off run, on
# which the sign-off judged it, since the flow's extraction read the long clock nets
# of the A0 top up to 1.28 times lower (run 27).
LAYOUT_SPEF = $(RESULTS)/6_final.spef
LAYOUT_FUNC_SDCS = $(FUNC_SDC)
LAYOUT_SHIFT_SDCS = $(SHIFT_SDC)
LAYOUT_CHECK_THREADS := 4
LAYOUT_CHECK_CORNERS := SS TT FF
LAYOUT_TARGETS = $(ROOT)/flow/$(STEM)/targets.toml
LAYOUT_JUDGE = python3 $(ROOT)/scripts/check_layout.py

# Revision B1 lowers the data transition limit to 85 ps and raises the hold
# uncertainty from 5 to 10 ps, so an endpoint under 5 ps of hold slack would fail.
B1_DATA_SLEW_PS := 85
B1_HOLD_SLACK_PS := 5

# the clock slew limit of the level
CLOCK_SLEW_LIMIT = $(shell python3 -c 'import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], "rb")).get("clock_tree", {}).get("max_slew_ps", ""))' $(LAYOUT_TARGETS))

# measure one corner in one mode, in a session of its own
define layout_measure
	@echo "layout-check: $(LEVEL) at $(1) in $(2)"
	$(call orfs_script,measure_layout,6_3_measure_$(1)_$(2),CORNER=$(call platform_corner,$(1)) \
	  NUM_CORES=$(LAYOUT_CHECK_THREADS) MEASURE_CORNER=$(1) MEASURE_MODE=$(2) \
	  MEASURE_ODB=$(LAYOUT_ODB) MEASURE_SPEF=$(subst %,$(1),$(LAYOUT_SPEF)) \
	  MEASURE_SDC='$(if $(filter func,$(2)),$(LAYOUT_FUNC_SDCS),$(LAYOUT_SHIFT_SDCS))' MEASURE_CLOCK_SLEW_PS=$(CLOCK_SLEW_LIMIT) \
	  MEASURE_OUT=$(LAYOUT_CHECK_DIR)/$(1)_$(2).tsv MEASURE_B1_LIST=$(LAYOUT_CHECK_DIR)/b1_$(1)_$(2).txt \
	  B1_DATA_SLEW_PS=$(B1_DATA_SLEW_PS) B1_HOLD_SLACK_PS=$(B1_HOLD_SLACK_PS))
	@grep '^measure:' $(LOGS)/6_3_measure_$(1)_$(2).log

endef

# the final layout of the level, measured at every corner in both modes and judged
.PHONY: layout-check
layout-check:
	@for file in $(LAYOUT_ODB) $(foreach corner,$(LAYOUT_CHECK_CORNERS),$(subst %,$(corner),$(LAYOUT_SPEF))) \
	  $(LAYOUT_FUNC_SDCS) $(LAYOUT_SHIFT_SDCS); do \
	  test -f $$file || { echo "layout-check: $$file is missing, so $(LEVEL) is not measured" >&2; exit 1; }; \
	done
	@test -n "$(CLOCK_SLEW_LIMIT)" || { echo "layout-check: $(LAYOUT_TARGETS) has no [clock_tree] max_slew_ps" >&2; false; }
	@rm -rf $(LAYOUT_CHECK_DIR)
	@mkdir -p $(LAYOUT_CHECK_DIR) $(LOGS)
	@echo "layout-check: $(LEVEL) on the wires of $(LAYOUT_SPEF)"
	$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(foreach mode,func shift,$(call layout_measure,$(corner),$(mode))))
	@cat $(foreach corner,$(LAYOUT_CHECK_CORNERS),$(foreach mode,func shift,$(LAYOUT_CHECK_DIR)/$(corner)_$(mode).tsv)) \
	  > $(LAYOUT_CHECK_DIR)/layout.tsv
	@# Count each cell once, however many of its nets, endpoints and modes call for it.
	@sort -u $(LAYOUT_CHECK_DIR)/b1_*.txt > $(LAYOUT_CHECK_DIR)/b1_cells.txt
	@printf '%s\tb1_cells\tSS,FF\tfunc,shift\t%d\tdrivers=%d hold=%d\n' $(LEVEL) \
	  $$(wc -l < $(LAYOUT_CHECK_DIR)/b1_cells.txt) $$(grep -c '^driver ' $(LAYOUT_CHECK_DIR)/b1_cells.txt) \
	  $$(grep -c '^hold ' $(LAYOUT_CHECK_DIR)/b1_cells.txt) >> $(LAYOUT_CHECK_DIR)/layout.tsv
	@$(LAYOUT_JUDGE) $(LAYOUT_CHECK_DIR)/layout.tsv --level $(LEVEL) --targets $(LAYOUT_TARGETS) $(LAYOUT_JUDGE_OPTIONS)

# The check must also be seen to fail. The slice's bad figures break every judged limit,
# and the clock slews of TT in shift are left out.
LAYOUT_BAD_FIGURES = $(ROOT)/tests/cases/check_layout/bad_slice.tsv
LAYOUT_BAD_LOG = $(BUILD)/layout_check_fails.log
LAYOUT_BAD_JUDGE = $(LAYOUT_JUDGE) --level rbs_slice --targets $(ROOT)/flow/rbs_slice/targets.toml

.PHONY: layout-check-fails
layout-check-fails:
	@echo "layout-check: bad slice figures"
	@mkdir -p $(BUILD)
	@if $(LAYOUT_BAD_JUDGE) $(LAYOUT_BAD_FIGURES) | tee $(LAYOUT_BAD_LOG); then \
	  echo "layout-check: passed figures that break every limit" >&2; false; fi
	@! grep -q '^layout-check: PASS' $(LAYOUT_BAD_LOG) || { \
	  echo "layout-check: passed an item of the bad figures, see $(LAYOUT_BAD_LOG)" >&2; false; }
	@grep -q '^layout-check: FAIL clock_slew TT shift not measured' $(LAYOUT_BAD_LOG) && \
	  grep -q '^layout-check: 15 of 15 items failed$$' $(LAYOUT_BAD_LOG) || { \
	  echo "layout-check: the bad figures failed, but not on the 15 items, see $(LAYOUT_BAD_LOG)" >&2; false; }
	@echo "layout-check: no figures at all"
	@if $(LAYOUT_BAD_JUDGE) $(BUILD)/no_such_folder/layout.tsv > /dev/null; then \
	  echo "layout-check: passed with no figures" >&2; false; fi
	@echo "layout-check: failed on the bad figures, as it must"
