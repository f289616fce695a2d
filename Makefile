# Lislethread-RBS build

LEVEL ?= rbs_slice
# The speed grade is empty for the released revisions A0 and B1, and c0 for 1,200 MHz.
# A grade builds in its own folder from its own settings and constraints.
GRADE ?=
STEM := $(LEVEL)$(if $(GRADE),_$(GRADE))
# the grade of the partition views that the top is placed on
PARTITION_GRADE ?= $(GRADE)
PARTITION_STEM = $(1)$(if $(PARTITION_GRADE),_$(PARTITION_GRADE))
PARTITIONS := rbs_slice rbs_pack
LEVELS := $(PARTITIONS) rbs_top

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
OUT := $(BUILD)/$(STEM)

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

include tools/tools.mk
include flow/$(STEM)/config.mk
# C0's router settings follow its flow settings, to which they add.
ifeq ($(GRADE),c0)
include tools/c0.mk
endif

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# sources, package first
RTL_FILES ?= $(ROOT)/rtl/rbs_pkg.sv $(filter-out %/rbs_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
FUNC_SDC ?= $(ROOT)/constraints/$(STEM).func.sdc
SHIFT_SDC ?= $(ROOT)/constraints/$(STEM).shift.sdc
SDC_HELPER_DIR := /opt/signoff
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Synthesis keeps the partitions as boxes, so it reads none of their views.
SYNTH_LIB_FILES = $(CELL_LIB_FILES) $(filter-out $(PARTITION_LIBS),$(ADDITIONAL_LIBS))

# stage folders
SYNTH_DIR := $(OUT)/synth
RESULTS := $(OUT)/results
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs

# the stock flow, run on the router with the level's settings and folders
# The layout stages bar the cells that synthesis is barred from, unless the level's
# settings give a list of their own.
LAYOUT_DONT_USE_CELLS ?= $(DONT_USE_CELLS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(STEM)/config.mk $(ROUTER_FLOW_VARS) \
  WORK_HOME=$(OUT) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) LOG_DIR=$(LOGS) OBJECTS_DIR=$(OUT)/objects \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE_CELLS)' SDC_FILE=$(FUNC_SDC) VERILOG_FILES=$(SYNTH_DIR)/$(LEVEL).v

# run stock stages, keeping their output in one log
define orfs_stages
	@$(ORFS) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(LEVEL): see $(LOGS)/$(1).log" >&2; false; }
endef

# run a script of our own in the stock flow's setting
define orfs_script
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1 || { \
	  tail -n 20 $(LOGS)/$(2).log; echo "$(LEVEL): see $(LOGS)/$(2).log" >&2; false; }
endef

# placed timing of one mode, from its constraints
define timing_report
	@test -f $(2) || { echo "$(LEVEL): no constraints for $(1) at $(2), so it is not timed" >&2; false; }
	@echo "$(LEVEL): placed timing in $(1)"
	$(call orfs_script,timing_report,3_7_timing_$(1),TIMING_MODE=$(1) TIMING_SDC=$(2))
	@cat $(REPORTS)/3_place_timing_$(1).summary

endef

# Each stage keeps a record of the hashes of its inputs and settings. The record is
# rewritten only when they change, so a stage reruns on new content, not on new dates.
# The ECO's files are hashed as its own inputs, so naming them reruns no A0 stage.
SETTINGS = $(filter-out LEVEL=% MODES=% ECO_PARASITICS=% ECO_BASE=%,$(MAKEOVERRIDES))
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS) $(1)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# stop early where the constraints are missing
$(ROOT)/constraints/%.sdc:
	@echo "$(LEVEL): the constraints $@ are missing" >&2
	@false

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_LIB_FILES) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
  $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk $(GRADE_INPUTS)

$(OUT)/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call record_inputs,$(LEVEL) $(THREADS) $(DONT_USE_CELLS) $(SYNTH_BLACKBOXES))

$(SYNTH_DIR)/$(LEVEL).v: $(OUT)/synth.inputs
	@echo "$(LEVEL): synthesis"
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_LIBS='$(SYNTH_LIB_FILES)' \
	  SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_RTL='$(RTL_FILES)' \
	  $(SYNTH_CMD) > $(LOGS)/1_1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_1_synth.log; false; }
	@$(call SYNTH_LOG_SUMMARY,$(LOGS)/1_1_synth.log)
	@cat $(SYNTH_DIR)/cells.txt
	@cp $(SYNTH_DIR)/$(LEVEL).v $(OUT)/synth.v

# partition views at the top
# The top is placed on the views of the partitions, which their own runs bring up to date.
# Each partition is made in a clean environment, since the top's settings are exported
# and a partition would otherwise take those that its own settings leave unset.
VIEW_CORNERS := SS TT FF
CLEAN_ENV = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp

ifeq ($(filter $(LEVEL),$(PARTITIONS)),)
define partition_views
$(BUILD)/$(call PARTITION_STEM,$(1))/views/$(1).lef: FORCE
	@$$(CLEAN_ENV) $$(MAKE) --no-print-directory LEVEL=$(1) $(if $(PARTITION_GRADE),GRADE=$(PARTITION_GRADE)) views

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(call PARTITION_STEM,$(1))/views/$(1)_$(corner).lib): \
  $(BUILD)/$(call PARTITION_STEM,$(1))/views/$(1).lef
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(call PARTITION_STEM,$(partition))/views/$(partition).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(call PARTITION_STEM,$(partition))/views/$(partition)_$(corner).lib))
endif

# floorplan: outline, pins, scan flops, macros, taps and power grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(LEVEL).v $(FUNC_SDC) $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk \
  $(sort $(wildcard $(ROOT)/flow/$(LEVEL)/*.tcl $(ROOT)/flow/$(STEM)/*.tcl)) $(addprefix $(ROOT)/flow/scripts/,pin_util.tcl macro_util.tcl \
  scan_swap.tcl tapcell.tcl pin_channels.tcl pdn.tcl) $(ROOT)/tools/tools.mk $(PARTITION_VIEWS) $(GRADE_INPUTS)

$(OUT)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS))

$(RESULTS)/2_floorplan.odb: $(OUT)/floorplan.inputs
	@echo "$(LEVEL): floorplan"
	@rm -rf $(RESULTS)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@cp $(SYNTH_DIR)/$(LEVEL).v $(RESULTS)/1_2_yosys.v
	@cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call orfs_stages,2_floorplan,do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	@grep -h -E '^(pins|macros|scan):' $(LOGS)/2_1_floorplan.log $(LOGS)/2_2_floorplan_macro.log \
	  $(LOGS)/2_3_floorplan_tapcell.log

# placement, timing-driven, through detailed placement, with the placed timing of func
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk \
  $(addprefix $(ROOT)/flow/scripts/,place_export.tcl timing_report.tcl) $(ROOT)/tools/tools.mk $(GRADE_INPUTS)

$(OUT)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS))

# A new floorplan clears the placed results, so it also calls for a new placement.
$(RESULTS)/3_place.odb: $(OUT)/place.inputs $(RESULTS)/2_floorplan.odb
	@echo "$(LEVEL): placement"
	@rm -f $(RESULTS)/3_*
	$(call orfs_stages,3_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call orfs_script,place_export,3_6_export)
	$(call timing_report,func,$(FUNC_SDC))

$(RESULTS)/3_place.def $(RESULTS)/3_place.v: $(RESULTS)/3_place.odb

# partition views: the abstract and a timing view for each corner, each corner in a
# session of its own, from the routed partition and constraints without the input drivers
VIEWS_DIR := $(OUT)/views
platform_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
VIEWS_INPUTS = $(OUT)/final.def $(FUNC_SDC) $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk \
  $(ROOT)/flow/scripts/write_views.tcl $(ROOT)/tools/tools.mk $(GRADE_INPUTS)

define view_corner
	$(call orfs_script,write_views,3_10_views_$(1),CORNER=$(call platform_corner,$(1)) VIEWS_CORNER=$(1) \
	  VIEWS_SDC=$(VIEWS_DIR)/$(LEVEL).views.sdc VIEWS_DIR=$(VIEWS_DIR))

endef

$(OUT)/views.inputs: $(VIEWS_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(VIEW_CORNERS))

$(VIEWS_DIR)/$(LEVEL).lef: $(OUT)/views.inputs
	@echo "$(LEVEL): views at $(VIEW_CORNERS)"
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_DIR)/$(LEVEL).views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(corner)))
	@ls $(VIEWS_DIR)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib): $(VIEWS_DIR)/$(LEVEL).lef

# settings of every stage from the clock tree on: both corners and both modes
LAYOUT_VARS = CORNERS='$(LAYOUT_CORNERS)' LAYOUT_SDC=$(FUNC_SDC) LAYOUT_SHIFT_SDC=$(SHIFT_SDC)

# timing and cells of a layout stage, in both modes at both corners
define layout_report
	$(call orfs_script,layout_report,$(2),$(LAYOUT_VARS) LAYOUT_STAGE=$(1) LAYOUT_PARASITICS=$(3))
	@cat $(REPORTS)/$(1)_timing.summary

endef

# scan chains and clock tree, with repair of slew, setup and hold after the tree
CTS_INPUTS = $(RESULTS)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk \
  $(addprefix $(ROOT)/flow/scripts/,scan_stitch.tcl cts_prepare.tcl cts_finish.tcl layout_report.tcl) \
  $(ROOT)/tools/tools.mk $(CTS_SCRIPTS) $(GRADE_INPUTS)

$(OUT)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(LAYOUT_CORNERS))

$(RESULTS)/4_cts.odb: $(OUT)/cts.inputs $(RESULTS)/3_place.odb
	@echo "$(LEVEL): scan chains and clock tree"
	@rm -rf $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(call orfs_stages,4_cts,$(LAYOUT_VARS) do-4_1_cts do-4_cts)
	@grep -h -E '^(scan|clock):' $(LOGS)/4_1_cts.log
	$(call layout_report,4_cts,4_2_cts_report,placement)

# global and detailed routing, antenna repair and fill cells
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk $(ROOT)/tools/tools.mk \
  $(ROOT)/tools/post_route.tcl $(ROUTE_SCRIPTS) $(GRADE_INPUTS)

$(OUT)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(LAYOUT_CORNERS))

$(RESULTS)/5_route.odb: $(OUT)/route.inputs $(RESULTS)/4_cts.odb
	@echo "$(LEVEL): routing"
	@rm -rf $(RESULTS)/5_* $(RESULTS)/6_*
	$(call orfs_stages,5_route,$(LAYOUT_VARS) $(ROUTED_REPAIR_VARS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -h -E '^\[INFO (GRT-0096|DRT-0199|ANT-0002)\]|violations|Number of violations' $(LOGS)/5_1_grt.log \
	  $(LOGS)/5_2_route.log | tail -n 8

# final database, DEF, netlist and GDS, with the pin shapes also drawn in metal
FINAL_INPUTS = $(RESULTS)/5_route.odb $(ROOT)/flow/common.mk $(ROOT)/flow/$(STEM)/config.mk \
  $(addprefix $(ROOT)/flow/scripts/,gds_pins.py layout_report.tcl) $(ROOT)/tools/tools.mk $(GRADE_INPUTS)

$(OUT)/final.inputs: $(FINAL_INPUTS) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(LAYOUT_CORNERS))

$(OUT)/final.def: $(OUT)/final.inputs $(RESULTS)/5_route.odb
	@echo "$(LEVEL): final database, DEF and GDS"
	@rm -f $(RESULTS)/6_* $(OUT)/final.*.new
	$(call orfs_stages,6_final,$(LAYOUT_VARS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	@$(GDS_PYTHON) $(ROOT)/flow/scripts/gds_pins.py $(RESULTS)/6_final.gds $(OUT)/final.gds.new \
	  $(GDS_PIN_DATATYPE) $(GDS_DRAWING_DATATYPE)
	@mv $(OUT)/final.gds.new $(OUT)/final.gds
	@cp $(RESULTS)/6_final.v $(OUT)/final.v
	@cp $(RESULTS)/6_final.def $@
	$(call layout_report,6_final,6_2_final_report,extracted)

$(OUT)/final.gds $(OUT)/final.v: $(OUT)/final.def

# placed timing, one report for each mode
MODES ?= func shift
.PHONY: timing
timing: $(RESULTS)/3_place.odb
	$(foreach mode,$(MODES),$(call timing_report,$(mode),$(if $(filter func,$(mode)),$(FUNC_SDC),$(SHIFT_SDC))))

# global route of the placed design, for its congestion
.PHONY: congestion
congestion: $(RESULTS)/3_place.odb
	@echo "$(LEVEL): congestion"
	$(call orfs_script,congestion_report,3_8_congestion)
	@cat $(REPORTS)/3_place_congestion.summary

# picture of the placed design
PLACED_IMAGE := $(OUT)/$(patsubst rbs_%,%,$(STEM))_placed.png

$(PLACED_IMAGE): $(RESULTS)/3_place.def $(ROOT)/flow/scripts/place_image.tcl
	@echo "$(LEVEL): picture of the placed design"
	@IMAGE_LEFS='$(CELL_LEF_FILES) $(ADDITIONAL_LEFS)' IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$@ \
	  $(IMAGE_CMD) $(ROOT)/flow/scripts/place_image.tcl > $(LOGS)/3_11_image.log 2>&1 || { \
	  tail -n 20 $(LOGS)/3_11_image.log; false; }
	@tail -n 1 $(LOGS)/3_11_image.log

.PHONY: place-image
place-image: $(PLACED_IMAGE)

# the small picture of the placed top in the README, at 0.8 um a pixel
.PHONY: readme-image
readme-image:
	@$(MAKE) --no-print-directory LEVEL=rbs_top $(BUILD)/rbs_top/results/3_place.def
	@IMAGE_LEFS='$(CELL_LEF_FILES) $(ADDITIONAL_LEFS)' IMAGE_DEF=$(BUILD)/rbs_top/results/3_place.def \
	  IMAGE_FILE=$(ROOT)/doc/images/top_placed.png IMAGE_RESOLUTION=0.8 \
	  $(IMAGE_CMD) $(ROOT)/flow/scripts/place_image.tcl > $(BUILD)/readme_image.log 2>&1 || { \
	  tail -n 20 $(BUILD)/readme_image.log; false; }
	@tail -n 1 $(BUILD)/readme_image.log

# picture of the routed level with its wires, for the documents
ROUTED_IMAGE := $(ROOT)/doc/images/$(patsubst rbs_%,%,$(STEM))_routed.png

.PHONY: routed-image
routed-image: $(OUT)/final.def
	@IMAGE_LEFS='$(CELL_LEF_FILES) $(ADDITIONAL_LEFS)' IMAGE_DEF=$(OUT)/final.def IMAGE_FILE=$(ROUTED_IMAGE) \
	  IMAGE_WIRES=1 $(IMAGE_CMD) $(ROOT)/flow/scripts/place_image.tcl > $(LOGS)/6_4_image.log 2>&1 || { \
	  tail -n 20 $(LOGS)/6_4_image.log; false; }
	@tail -n 1 $(LOGS)/6_4_image.log

# checks of the placed design against its constraints, macros and supplies
.PHONY: flow-checks
flow-checks: $(RESULTS)/3_place.odb
	@echo "$(LEVEL): flow checks"
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_9_flow_checks \
	  TIMING_SDC=$(FUNC_SDC) > /dev/null 2>&1; status=$$?; \
	  grep '^check:' $(LOGS)/3_9_flow_checks.log || tail -n 20 $(LOGS)/3_9_flow_checks.log; exit $$status

# the placed design and the flow's settings against the floorplan and scan targets
FLOORPLAN_CHECK = python3 $(ROOT)/scripts/check_floorplan.py \
  --config $(ROOT)/flow/$(1)/config.mk --targets $(ROOT)/flow/$(1)/targets.toml \
  --limits $(ROOT)/signoff/$(1).limits.toml --lef $(CELL_LEF_FILES) $(ADDITIONAL_LEFS)

.PHONY: floorplan-check
floorplan-check: $(RESULTS)/3_place.def
	@$(call FLOORPLAN_CHECK,$(STEM)) --def $(RESULTS)/3_place.def

# The check must also be seen to fail: this placed slice breaks several targets.
.PHONY: floorplan-check-fails
floorplan-check-fails:
	@if $(call FLOORPLAN_CHECK,rbs_slice) --def $(ROOT)/tests/cases/check_floorplan/bad_slice.def; then \
	  echo "floorplan check: passed a design that breaks its targets" >&2; false; \
	else \
	  echo "floorplan check: failed on the bad design, as it must"; \
	fi

# the placed netlist against the RTL, in functional mode
.PHONY: equivalence
equivalence: $(RESULTS)/3_place.v
	@echo "$(LEVEL): equivalence of the placed netlist"
	@EQUIV_WORK=$(OUT)/equivalence EQUIV_TOP=$(LEVEL) EQUIV_RTL='$(RTL_FILES)' EQUIV_NETLIST=$(RESULTS)/3_place.v \
	  EQUIV_LIBS='$(or $(EQUIV_LIB_FILES),$(SYNTH_LIB_FILES))' EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_CLOCKS='$(CLOCK_PORTS)' \
	  EQUIV_CONSTANTS='scan_en=0' EQUIV_THREADS=$(THREADS) $(EQUIV_CMD)

# stage targets
.PHONY: synth floorplan place views cts route final
synth: $(SYNTH_DIR)/$(LEVEL).v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
views: $(VIEWS_DIR)/$(LEVEL).lef
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(OUT)/final.def

# every level synthesized, every partition placed
.PHONY: all
all:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level synth || exit 1; done
	@for level in $(PARTITIONS); do $(MAKE) --no-print-directory LEVEL=$$level place || exit 1; done

# the flow's part of the landing checks: the slice through placement, then its checks
.PHONY: ci-flow ci-released
ci-flow:
	@$(MAKE) --no-print-directory LEVEL=rbs_slice place flow-checks floorplan-check floorplan-check-fails equivalence
ci-released: ci-flow ci-early ci-signoff

.PHONY: clean
clean:
	rm -rf $(OUT)

include ci.mk
include xsim.mk
include scan.mk
include layout_checks.mk
include flat_timing.mk
include signoff.mk
include eco_checks.mk
include handoff.mk
include eco.mk

# worst setup slack of each class of paths, within a window of failing, on the
# placed design or, with CLASS_ODB and CLASS_SPEF, on a routed one
CLASS_WINDOW_PS ?= 150
CLASS_ODB ?=
CLASS_SPEF ?=
CLASS_STAGE = $(if $(CLASS_ODB),final,place)
CLASS_REPORT = $(REPORTS)/$(CLASS_STAGE)_path_classes.txt
.PHONY: path-classes
path-classes: $(if $(CLASS_ODB),$(CLASS_ODB) $(CLASS_SPEF),$(RESULTS)/3_place.odb)
	@mkdir -p $(REPORTS) $(LOGS)
	$(call orfs_script,path_classes,3_12_path_classes_$(CLASS_STAGE),TIMING_SDC=$(FUNC_SDC) \
	  CLASS_WINDOW_PS=$(CLASS_WINDOW_PS) CLASS_STAGE=$(CLASS_STAGE) CLASS_ODB=$(CLASS_ODB) CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_REPORT=$(CLASS_REPORT))
	@cat $(CLASS_REPORT)
