# Revision B1 by ECO

ECO_DIR = $(BUILD)/$(LEVEL)_b1
ECO_RESULTS = $(ECO_DIR)/results
ECO_LOGS = $(ECO_DIR)/logs
ECO_BASE ?= $(RESULTS)/6_final.odb
# The parasitics folder of a sign-off run on that layout, whose SS, TT and FF files
# then time the nets that the ECO leaves alone. Left empty, every net is timed on
# the flow's own extraction.
ECO_PARASITICS ?=
ECO_OVERLAY_SDC := $(ROOT)/constraints/b1_hold.sdc
ECO_THREADS := 4

# B1 targets and the flow's margins on them
# Sign-off's extraction read up to 16% more slew than the flow's on a few long
# coupled wires of the pack, and 86 ps where the flow read 78 ps. Data transitions
# are repaired to 75 ps, and a round ends with none over 77 ps.
ECO_DATA_TRANSITION := 75
# The top times every net that its ECO leaves alone on the parasitics of its own A0
# sign-off run, which are the sign-off's, so it needs less of that margin.
ECO_DATA_BOUND := $(if $(filter rbs_top,$(LEVEL)),81,77)
# Sign-off read hold 2 to 3 ps under the flow at FF, so hold is repaired to 3 ps over
# the 10 ps uncertainty of B1. The repair aims 0.5 ps further, so that the endpoints
# it pads clear the 3 ps by which the rounds are judged.
ECO_HOLD_MARGIN := 3
ECO_HOLD_REPAIR_UNCERTAINTY := 13.5
ECO_SETUP_MARGIN := 5
# At the top, sign-off read up to 1.5 times the flow's slew on the nets over 60 um
# that the ECO had routed, and 1.2 times once they were wide. Every net that the
# top's ECO changes and that spans more than this gets wide wires.
ECO_LONG_NET := 60
ECO_MAX_DISPLACEMENT := 5
ECO_MAX_CHANGE_PCT := 3
ECO_ROUNDS := 6

# the stock flow on the router, in the B1 folder
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk $(ROUTER_FLOW_VARS) NUM_CORES=$(ECO_THREADS) \
  WORK_HOME=$(ECO_DIR) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_DIR)/reports LOG_DIR=$(ECO_LOGS) \
  OBJECTS_DIR=$(ECO_DIR)/objects DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ECO_PARTITION_VARS)

# the typical corner's libraries, which the layout stages do not read
ECO_CORNER_VARS = 'TC_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(subst _SS.lib,_TT.lib,$$(ADDITIONAL_LIBS))'

# partitions at the top, from their B1 views and GDS
# Each partition is made in a clean environment, as for A0.
ifeq ($(filter $(LEVEL),$(PARTITIONS)),)
define eco_partition_views
$(BUILD)/$(1)_b1/views/$(1).lef: FORCE
	@$$(CLEAN_ENV) $$(MAKE) --no-print-directory LEVEL=$(1) eco-views

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)_b1/views/$(1)_$(corner).lib) $(BUILD)/$(1)_b1/final.gds: \
  $(BUILD)/$(1)_b1/views/$(1).lef
endef
$(foreach partition,$(PARTITIONS),$(eval $(call eco_partition_views,$(partition))))
ECO_PARTITION_LEFS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)_b1/views/$(partition).lef)
ECO_PARTITION_LIBS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)_b1/views/$(partition)_SS.lib)
ECO_PARTITION_GDS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)_b1/final.gds)
ECO_PARTITION_VARS = PARTITION_LEFS='$(ECO_PARTITION_LEFS)' PARTITION_LIBS='$(ECO_PARTITION_LIBS)' \
  ADDITIONAL_GDS='$(ECO_PARTITION_GDS)'
ECO_PARTITION_FILES = $(ECO_PARTITION_LEFS) $(ECO_PARTITION_GDS) \
  $(foreach corner,$(VIEW_CORNERS),$(subst _SS.lib,_$(corner).lib,$(ECO_PARTITION_LIBS)))
endif

# the A0 layout that the ECO starts from
$(RESULTS)/6_final.odb: $(OUT)/final.def

ECO_SETTINGS = $(ECO_DATA_TRANSITION) $(ECO_DATA_BOUND) $(ECO_HOLD_MARGIN) $(ECO_HOLD_REPAIR_UNCERTAINTY) \
  $(ECO_SETUP_MARGIN) $(ECO_LONG_NET) $(ECO_MAX_DISPLACEMENT) $(ECO_MAX_CHANGE_PCT) $(ECO_ROUNDS) $(ECO_THREADS)
ECO_INPUTS = $(ECO_BASE) $(ROOT)/eco/$(LEVEL).tcl $(ROOT)/eco/eco_common.tcl $(FUNC_SDC) $(SHIFT_SDC) \
  $(if $(filter rbs_top,$(LEVEL)),$(ROOT)/eco/top_extract.tcl) \
  $(ECO_OVERLAY_SDC) $(ROOT)/flow/common.mk $(ROOT)/flow/$(LEVEL)/config.mk $(ROOT)/flow/scripts/gds_pins.py \
  $(ROOT)/tools/tools.mk $(ECO_PARTITION_FILES) \
  $(if $(ECO_PARASITICS),$(foreach corner,$(VIEW_CORNERS),$(ECO_PARASITICS)/$(corner).spef))

$(ECO_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(ECO_SETTINGS))

# repair, place and route on a copy of the A0 layout, then merge the GDS as the
# A0 final stage does
$(ECO_DIR)/final.def: $(ECO_DIR)/eco.inputs
	@echo "$(LEVEL): revision B1 ECO on $(ECO_BASE)"
	@rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_DIR)/objects $(ECO_DIR)/reports $(ECO_DIR)/final.* \
	  $(ECO_DIR)/final_*.spef
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@cp $(ECO_BASE) $(ECO_RESULTS)/a0_final.odb
	@$(ECO_ORFS) $(ECO_CORNER_VARS) run RUN_SCRIPT=$(ROOT)/eco/$(LEVEL).tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE_ODB=$(ECO_RESULTS)/a0_final.odb ECO_REPORT=$(ECO_DIR)/eco_report.txt \
	  ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_OVERLAY_SDC=$(ECO_OVERLAY_SDC) \
	  ECO_DATA_TRANSITION=$(ECO_DATA_TRANSITION) ECO_DATA_BOUND=$(ECO_DATA_BOUND) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_REPAIR_UNCERTAINTY=$(ECO_HOLD_REPAIR_UNCERTAINTY) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LONG_NET=$(ECO_LONG_NET) ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT) \
	  ECO_MAX_CHANGE_PCT=$(ECO_MAX_CHANGE_PCT) ECO_ROUNDS=$(ECO_ROUNDS) ECO_PARASITICS=$(ECO_PARASITICS) \
	  > /dev/null 2>&1 || { \
	  grep '^eco:' $(ECO_LOGS)/eco.log | tail -n 20; tail -n 5 $(ECO_LOGS)/eco.log; \
	  echo "$(LEVEL): see $(ECO_LOGS)/eco.log" >&2; false; }
	@$(ECO_ORFS) do-gds > $(ECO_LOGS)/eco_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_gds.log; false; }
	@$(GDS_PYTHON) $(ROOT)/flow/scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds.new \
	  $(GDS_PIN_DATATYPE) $(GDS_DRAWING_DATATYPE)
	@mv $(ECO_DIR)/final.gds.new $(ECO_DIR)/final.gds
	@rm $(ECO_RESULTS)/a0_final.odb
	@ln -f $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	@ln -f $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	@$(foreach corner,$(VIEW_CORNERS),ln -f $(ECO_RESULTS)/6_final_$(corner).spef $(ECO_DIR)/final_$(corner).spef;)
	@grep -v '^  ' $(ECO_DIR)/eco_report.txt
	@grep -q '^B1: every target met$$' $(ECO_DIR)/eco_report.txt || { \
	  echo "$(LEVEL): B1 targets missed, see $(ECO_DIR)/eco_report.txt" >&2; false; }
	@cp $(ECO_RESULTS)/6_final.def $@

$(addprefix $(ECO_DIR)/final.,gds odb v) $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/final_$(corner).spef): \
  $(ECO_DIR)/final.def

# B1 views of a partition, written as A0's with the B1 overlay
ECO_VIEWS_DIR = $(ECO_DIR)/views

define eco_view_corner
	@$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=eco_views_$(1) \
	  CORNER=$(call platform_corner,$(1)) VIEWS_CORNER=$(1) VIEWS_SDC=$(ECO_VIEWS_DIR)/$(LEVEL).views.sdc \
	  VIEWS_DIR=$(ECO_VIEWS_DIR) > /dev/null 2>&1 || { \
	  tail -n 20 $(ECO_LOGS)/eco_views_$(1).log; echo "$(LEVEL): see $(ECO_LOGS)/eco_views_$(1).log" >&2; false; }

endef

$(ECO_DIR)/views.inputs: $(ECO_DIR)/final.def $(FUNC_SDC) $(ECO_OVERLAY_SDC) $(ROOT)/flow/scripts/write_views.tcl \
  $(ROOT)/flow/common.mk $(ROOT)/flow/$(LEVEL)/config.mk $(ROOT)/tools/tools.mk FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(VIEW_CORNERS) $(ECO_THREADS))

$(ECO_VIEWS_DIR)/$(LEVEL).lef: $(ECO_DIR)/views.inputs
	@echo "$(LEVEL): B1 views at $(VIEW_CORNERS)"
	@rm -rf $(ECO_VIEWS_DIR)
	@mkdir -p $(ECO_VIEWS_DIR)
	@{ grep -v '^set_driving_cell' $(FUNC_SDC); cat $(ECO_OVERLAY_SDC); } > $(ECO_VIEWS_DIR)/$(LEVEL).views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call eco_view_corner,$(corner)))
	@ls $(ECO_VIEWS_DIR)

$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(LEVEL)_$(corner).lib): $(ECO_VIEWS_DIR)/$(LEVEL).lef

.PHONY: eco eco-views
eco: $(ECO_DIR)/final.def

ifeq ($(filter $(LEVEL),$(PARTITIONS)),)
eco-views:
	@echo "eco-views: $(LEVEL) is not a partition" >&2
	@false
else
eco-views: $(ECO_VIEWS_DIR)/$(LEVEL).lef
endif
