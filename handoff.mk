# Hand-off views and pin order

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_B1_HOLD_SDC = $(ROOT)/constraints/b1_hold.sdc

# layouts of each revision
# A0 is each level's own build and B1 the copy that the ECO writes beside it. Either can
# be pointed elsewhere, for example HANDOFF_SOURCE_A0_rbs_top=/path/to/a/copy, whose
# folder must hold the same files.
handoff_source = $(abspath $(or $(HANDOFF_SOURCE_$(1)_$(2)),$(BUILD)/$(2)$(if $(filter B1,$(1)),_b1)))
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work = $(HANDOFF_DIR)/$(1)/work/$(2)
handoff_logs = $(HANDOFF_DIR)/$(1)/logs
handoff_database = $(call handoff_source,$(1),$(2))/$(if $(filter A0,$(1)),results/6_final.odb,final.odb)
handoff_views = $(if $(filter $(2),$(PARTITIONS)),$(addprefix $(call handoff_source,$(1),$(2))/views/$(2), \
  .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))
handoff_inputs = $(call handoff_database,$(1),$(2)) $(addprefix $(call handoff_source,$(1),$(2))/,final.gds final.v \
  final.def) $(call handoff_views,$(1),$(2)) $(call handoff_lefs,$(1),$(2)) \
  $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/$(2).$(mode).sdc) $(if $(filter B1,$(1)),$(HANDOFF_B1_HOLD_SDC))

# extraction by OpenROAD from the final DEF, as the sign-off extracts, one session
# for all corners
# The cells, every SRAM and, at the top, the revision's partition abstracts.
HANDOFF_MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
handoff_lefs = $(CELL_LEF_FILES) $(HANDOFF_MACRO_LEFS) $(if $(filter $(2),$(PARTITIONS)),, \
  $(foreach partition,$(PARTITIONS),$(call handoff_source,$(1),$(partition))/views/$(partition).lef))
HANDOFF_EXTRACT = openroad -threads 1 -no_init -no_splash -exit $(ROOT)/flow/scripts/extract_def.tcl

# The top's views are written by the partitions' view script in the stock flow's setting,
# but not through make views, which would first bring the top's layout up to date. The
# top's own settings name the partitions' slow views at every corner, so each session
# is given the partition views of its own corner instead.
HANDOFF_FLOW = $(CLEAN_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/rbs_top/config.mk $(ROUTER_FLOW_VARS) NUM_CORES=$(HANDOFF_THREADS)

# check that every input of one level is there
define handoff_check
	@missing=0; for file in $(call handoff_inputs,$(1),$(2)); do \
	  test -f $$file || { echo "handoff: $(1) $(2): $$file is missing" >&2; missing=1; }; \
	done; test $$missing = 0 || { echo "handoff: $(1) of $(2) cannot be handed off yet" >&2; false; }

endef

# write the wires of one level at every corner
define handoff_parasitics
	@echo "handoff: $(1) $(2): extracting wires at $(HANDOFF_CORNERS)"
	@EXTRACT_DEF=$(call handoff_source,$(1),$(2))/final.def EXTRACT_LEFS='$(call handoff_lefs,$(1),$(2))' \
	  EXTRACT_RULES=$(ROUTED_RC_RULES) EXTRACT_CORNERS='$(HANDOFF_CORNERS)' EXTRACT_DIR=$(call handoff_out,$(1),$(2)) \
	  EXTRACT_NAME=$(2) $(HANDOFF_EXTRACT) > $(call handoff_logs,$(1))/$(2)_extract.log 2>&1 || { \
	  tail -n 20 $(call handoff_logs,$(1))/$(2)_extract.log; false; }

endef

# write one corner of the top's views, from the hand-off's own wires and partition views
define handoff_top_corner
	@echo "handoff: $(1) rbs_top: views at $(2)"
	@mkdir -p $(call handoff_work,$(1),rbs_top)/$(2)
	@ln -sf $(call handoff_database,$(1),rbs_top) $(call handoff_work,$(1),rbs_top)/$(2)/6_final.odb
	@ln -sf $(call handoff_out,$(1),rbs_top)/rbs_top_$(2).spef $(call handoff_work,$(1),rbs_top)/$(2)/6_final.spef
	@$(HANDOFF_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=rbs_top_views_$(2) \
	  WORK_HOME=$(call handoff_work,$(1),rbs_top) RESULTS_DIR=$(call handoff_work,$(1),rbs_top)/$(2) \
	  REPORTS_DIR=$(call handoff_work,$(1),rbs_top)/$(2) OBJECTS_DIR=$(call handoff_work,$(1),rbs_top)/objects \
	  LOG_DIR=$(call handoff_logs,$(1)) CORNER=$(call platform_corner,$(2)) \
	  ADDITIONAL_LIBS='$(foreach partition,$(PARTITIONS),$(call handoff_out,$(1),$(partition))/$(partition)_$(2).lib)' \
	  VIEWS_CORNER=$(2) VIEWS_SDC=$(call handoff_work,$(1),rbs_top)/rbs_top.views.sdc \
	  VIEWS_DIR=$(call handoff_out,$(1),rbs_top) > /dev/null 2>&1 || { \
	  tail -n 20 $(call handoff_logs,$(1))/rbs_top_views_$(2).log; false; }

endef

define handoff_partition_views
	@cp $(call handoff_views,$(1),$(2)) $(call handoff_out,$(1),$(2))/

endef

define handoff_top_views
	@mkdir -p $(call handoff_work,$(1),rbs_top)
	@{ grep -v '^set_driving_cell' $(ROOT)/constraints/rbs_top.func.sdc; \
	  $(if $(filter B1,$(1)),cat $(HANDOFF_B1_HOLD_SDC);) } > $(call handoff_work,$(1),rbs_top)/rbs_top.views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_corner,$(1),$(corner)))
endef

# hand off one level of one revision
# The constraints of B1 are those of A0 with the hold overlay read after them.
define handoff_level
	@echo "handoff: $(1) $(2) from $(call handoff_source,$(1),$(2))"
	@rm -rf $(call handoff_out,$(1),$(2)) $(call handoff_work,$(1),$(2))
	@mkdir -p $(call handoff_out,$(1),$(2)) $(call handoff_logs,$(1))
	@cp $(call handoff_source,$(1),$(2))/final.gds $(call handoff_out,$(1),$(2))/$(2).gds
	@cp $(call handoff_source,$(1),$(2))/final.v $(call handoff_out,$(1),$(2))/$(2).v
	@$(foreach mode,$(HANDOFF_MODES),cat $(ROOT)/constraints/$(2).$(mode).sdc \
	  $(if $(filter B1,$(1)),$(HANDOFF_B1_HOLD_SDC)) > $(call handoff_out,$(1),$(2))/$(2).$(mode).sdc &&) true
	$(call handoff_parasitics,$(1),$(2))
	$(if $(filter $(2),$(PARTITIONS)),$(call handoff_partition_views,$(1),$(2)),$(call handoff_top_views,$(1)))
	@cd $(call handoff_out,$(1),$(2)) && sha256sum $(2)* > SHA256SUMS
	@cd $(call handoff_out,$(1),$(2)) && echo "handoff: $(1) $(2):" $$(ls $(2)*)

endef

# Every level of a revision, the partitions first, since the top's views read theirs.
.PHONY: handoff handoff-a0 handoff-b1
handoff-a0:
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_check,A0,$(level)))
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_level,A0,$(level)))

handoff-b1:
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_check,B1,$(level)))
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_level,B1,$(level)))

handoff: handoff-a0 handoff-b1

# pin order of the level's final layout
PIN_ORDER_FILE = $(ROOT)/pins/$(LEVEL).pins.csv
PIN_ORDER_DEF ?= $(OUT)/final.def
PIN_ORDER_CHECK = python3 $(ROOT)/scripts/check_floorplan.py --pin-order

.PHONY: pin-order-file pin-order-check pin-order-check-fails
pin-order-file:
	@python3 $(ROOT)/scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_FILE)

# Hold A0's final layout, and B1's once the ECO has written it, to the committed pin order.
pin-order-check:
	@test -f $(PIN_ORDER_FILE) || { echo "pin-order-check: $(PIN_ORDER_FILE) is missing" >&2; false; }
	@test -f $(PIN_ORDER_DEF) || { echo "pin-order-check: $(PIN_ORDER_DEF) is missing" >&2; false; }
	@$(PIN_ORDER_CHECK) $(PIN_ORDER_FILE) --def $(PIN_ORDER_DEF)
	@if test -f $(BUILD)/$(LEVEL)_b1/final.def; then \
	  $(PIN_ORDER_CHECK) $(PIN_ORDER_FILE) --def $(BUILD)/$(LEVEL)_b1/final.def; \
	else \
	  echo "pin-order-check: $(LEVEL) has no B1 layout yet ($(BUILD)/$(LEVEL)_b1/final.def), so only A0 is checked"; \
	fi

# The check must also be seen to fail. The bad copy of thirteen slice pins swaps two,
# puts one on another layer, moves one by a track and one onto another edge, drops one
# and adds one, and each of those seven pins must fail, and no other.
PIN_ORDER_CASE = tests/cases/pin_order
PIN_ORDER_BAD_LOG = $(BUILD)/pin_order_check_fails.log

pin-order-check-fails:
	@echo "pin-order-check: the thirteen slice pins as routed"
	@$(PIN_ORDER_CHECK) $(PIN_ORDER_CASE)/slice_pins.pins.csv --def $(PIN_ORDER_CASE)/slice_pins.def
	@echo "pin-order-check: the same pins out of place"
	@mkdir -p $(BUILD)
	@if $(PIN_ORDER_CHECK) $(PIN_ORDER_CASE)/slice_pins.pins.csv --def $(PIN_ORDER_CASE)/bad_slice_pins.def \
	    | tee $(PIN_ORDER_BAD_LOG); then \
	  echo "pin-order-check: passed pins that are out of place" >&2; false; fi
	@grep '^floorplan check: FAIL' $(PIN_ORDER_BAD_LOG) | diff $(PIN_ORDER_CASE)/expected.txt - || { \
	  echo "pin-order-check: the bad pins failed, but not on the seven expected items" >&2; false; }
	@echo "pin-order-check: no layout at all"
	@if $(PIN_ORDER_CHECK) $(PIN_ORDER_CASE)/slice_pins.pins.csv --def $(BUILD)/no_such_folder/final.def; then \
	  echo "pin-order-check: passed with no layout" >&2; false; fi
	@echo "pin-order-check: failed on the bad pins, as it must"
