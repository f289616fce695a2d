# Hand-off views and pin order

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_B1_HOLD_SDC = $(ROOT)/constraints/b1_hold.sdc

# layouts of each revision
# A0 is each level's own build and B1 the copy that the ECO writes beside it. C0 is the
# speed grade's own build, with its own settings and constraints. Each can be pointed
# elsewhere, for example HANDOFF_SOURCE_A0_rbs_top=/path/to/a/copy, whose folder must
# hold the same files.
handoff_source = $(abspath $(or $(HANDOFF_SOURCE_$(1)_$(2)),$(BUILD)/$(2)$(if $(filter B1,$(1)),_b1)$(if $(filter C0,$(1)),_c0)))
handoff_stem = $(2)$(if $(filter C0,$(1)),_c0)
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work = $(HANDOFF_DIR)/$(1)/work/$(2)
handoff_logs = $(HANDOFF_DIR)/$(1)/logs
handoff_database = $(call handoff_source,$(1),$(2))/$(if $(filter B1,$(1)),final.odb,results/6_final.odb)
handoff_views = $(if $(filter $(2),$(PARTITIONS)),$(addprefix $(call handoff_source,$(1),$(2))/views/$(2), \
  .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))
handoff_inputs = $(call handoff_database,$(1),$(2)) $(addprefix $(call handoff_source,$(1),$(2))/,final.gds final.v \
  final.def) $(call handoff_views,$(1),$(2)) $(call handoff_lefs,$(1),$(2)) \
  $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/$(call handoff_stem,$(1),$(2)).$(mode).sdc) \
  $(if $(filter B1,$(1)),$(HANDOFF_B1_HOLD_SDC))

# extraction by OpenROAD from the final DEF, as the sign-off extracts, one session
# for all corners
# The cells, every SRAM and, at the top, the revision's partition abstracts. C0 also
# reads the SLVT cells, which its repairs use.
HANDOFF_MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
handoff_cell_lefs = $(CELL_LEF_FILES)$(if $(filter C0,$(1)), $(filter-out $(CELL_LEF_FILES),$(HANDOFF_SLVT_LEF)))
handoff_lefs = $(call handoff_cell_lefs,$(1)) $(HANDOFF_MACRO_LEFS) $(if $(filter $(2),$(PARTITIONS)),, \
  $(foreach partition,$(PARTITIONS),$(call handoff_source,$(1),$(partition))/views/$(partition).lef))
HANDOFF_EXTRACT = openroad -threads 1 -no_init -no_splash -exit $(ROOT)/flow/scripts/extract_def.tcl

# The top's views are written by the partitions' view script in the stock flow's setting,
# but not through make views, which would first bring the top's layout up to date. The
# top's own settings name the partitions' slow views at every corner, so each session
# is given the partition views of its own corner instead.
handoff_flow = $(CLEAN_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(call handoff_stem,$(1),rbs_top)/config.mk $(ROUTER_FLOW_VARS) NUM_CORES=$(HANDOFF_THREADS)

# check that every input of one level is there
# A missing C0 layout also names the command that builds it.
handoff_build_hint = $(if $(filter C0,$(1)),; build it with make LEVEL=$(2) GRADE=c0 final$(if $(filter $(2),$(PARTITIONS)), views))
define handoff_check
	@missing=0; for file in $(call handoff_inputs,$(1),$(2)); do \
	  test -f $$file || { echo "handoff: $(1) $(2): $$file is missing" >&2; missing=1; }; \
	done; test $$missing = 0 || { echo "handoff: $(1) of $(2) cannot be handed off yet$(call handoff_build_hint,$(1),$(2))" >&2; false; }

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
	@$(call handoff_flow,$(1)) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=rbs_top_views_$(2) \
	  WORK_HOME=$(call handoff_work,$(1),rbs_top) RESULTS_DIR=$(call handoff_work,$(1),rbs_top)/$(2) \
	  REPORTS_DIR=$(call handoff_work,$(1),rbs_top)/$(2) OBJECTS_DIR=$(call handoff_work,$(1),rbs_top)/objects \
	  LOG_DIR=$(call handoff_logs,$(1)) CORNER=$(call platform_corner,$(2)) \
	  ADDITIONAL_LIBS='$(foreach partition,$(PARTITIONS),$(call handoff_out,$(1),$(partition))/$(partition)_$(2).lib)' \
	  VIEWS_CORNER=$(2) VIEWS_SDC=$(call handoff_work,$(1),rbs_top)/rbs_top.views.sdc \
	  VIEWS_DIR=$(call handoff_out,$(1),rbs_top) > /dev/null 2>&1 || { \
	  tail -n 20 $(call handoff_logs,$(1))/rbs_top_views_$(2).log; false; }

endef

# stand-alone constraints of one mode
# The project's constraints source /opt/signoff/sdc.tcl, whose at_mean_arrival picks the
# register nearest the mean clock arrival of the built tree. A session of the router
# reads them on the final layout with the hand-off's wires at every corner, after the
# tree, and writes them out again with that register as a plain -reference_pin. The
# session runs in the stock flow's setting of the level, as the top's views do, and at
# the top reads the revision's partition views from the hand-off. A written file that
# sources anything or names /opt/signoff fails.
HANDOFF_SDC_SCRIPT = $(ROOT)/flow/scripts/handoff_sdc.tcl
handoff_project_sdcs = $(ROOT)/constraints/$(call handoff_stem,$(1),$(2)).$(3).sdc $(if $(filter B1,$(1)),$(HANDOFF_B1_HOLD_SDC))
handoff_sdc_file = $(call handoff_out,$(1),$(2))/$(2).$(3).sdc
handoff_partition_libs = $(if $(filter $(2),$(PARTITIONS)),, \
  ADDITIONAL_LIBS='$(foreach partition,$(PARTITIONS),$(call handoff_out,$(1),$(partition))/$(partition)_SS.lib)')
HANDOFF_SDC_FLOW = $(CLEAN_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  $(ROUTER_FLOW_VARS) NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_SDC_FORBIDDEN = (^|[;[{])[[:space:]]*source([[:space:]]|$$)|/opt/signoff

# the stock flow's run target on one level, in the hand-off's setting
# At the top, the partitions are read from the revision's hand-off views.
handoff_sdc_flow = $(HANDOFF_SDC_FLOW) DESIGN_CONFIG=$(ROOT)/flow/$(call handoff_stem,$(1),$(2))/config.mk $(call handoff_partition_libs,$(1),$(2)) run

define handoff_sdc
	@echo "handoff: $(1) $(2): $(3) constraints from $(notdir $(call handoff_project_sdcs,$(1),$(2),$(3)))"
	@$(call handoff_sdc_flow,$(1),$(2)) RUN_SCRIPT=$(HANDOFF_SDC_SCRIPT) RUN_LOG_NAME_STEM=$(2)_$(3)_sdc \
	  WORK_HOME=$(call handoff_work,$(1),$(2))/sdc RESULTS_DIR=$(call handoff_work,$(1),$(2))/sdc \
	  REPORTS_DIR=$(call handoff_work,$(1),$(2))/sdc OBJECTS_DIR=$(call handoff_work,$(1),$(2))/sdc/objects \
	  LOG_DIR=$(call handoff_logs,$(1)) HANDOFF_SDC_CORNERS='$(HANDOFF_CORNERS)' \
	  HANDOFF_SDC_DB=$(call handoff_database,$(1),$(2)) HANDOFF_SDC_SPEF=$(call handoff_out,$(1),$(2))/$(2)_%.spef \
	  HANDOFF_SDC_FILES='$(call handoff_project_sdcs,$(1),$(2),$(3))' \
	  HANDOFF_SDC_OUT=$(call handoff_work,$(1),$(2))/$(2).$(3).sdc > /dev/null 2>&1 || { \
	  tail -n 20 $(call handoff_logs,$(1))/$(2)_$(3)_sdc.log; false; }
	@if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $(call handoff_work,$(1),$(2))/$(2).$(3).sdc; then \
	  echo "handoff: $(1) $(2): the written $(3) constraints source a file or name /opt/signoff, see above" >&2; false; fi
	@mv $(call handoff_work,$(1),$(2))/$(2).$(3).sdc $(call handoff_sdc_file,$(1),$(2),$(3))
	@grep '^handoff sdc:' $(call handoff_logs,$(1))/$(2)_$(3)_sdc.log

endef

define handoff_partition_views
	@cp $(call handoff_views,$(1),$(2)) $(call handoff_out,$(1),$(2))/

endef

define handoff_top_views
	@mkdir -p $(call handoff_work,$(1),rbs_top)
	@{ grep -v '^set_driving_cell' $(ROOT)/constraints/$(call handoff_stem,$(1),rbs_top).func.sdc; \
	  $(if $(filter B1,$(1)),cat $(HANDOFF_B1_HOLD_SDC);) } > $(call handoff_work,$(1),rbs_top)/rbs_top.views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_corner,$(1),$(corner)))
endef

# hand off one level of one revision
# The constraints of B1 are those of A0 with the hold overlay read after them. Each mode's
# constraints are written from the layout with the hand-off's own wires, after them.
define handoff_level
	@echo "handoff: $(1) $(2) from $(call handoff_source,$(1),$(2))"
	@rm -rf $(call handoff_out,$(1),$(2)) $(call handoff_work,$(1),$(2))
	@mkdir -p $(call handoff_out,$(1),$(2)) $(call handoff_logs,$(1))
	@cp $(call handoff_source,$(1),$(2))/final.gds $(call handoff_out,$(1),$(2))/$(2).gds
	@cp $(call handoff_source,$(1),$(2))/final.v $(call handoff_out,$(1),$(2))/$(2).v
	$(call handoff_parasitics,$(1),$(2))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode)))
	$(if $(filter $(2),$(PARTITIONS)),$(call handoff_partition_views,$(1),$(2)),$(call handoff_top_views,$(1)))
	@cd $(call handoff_out,$(1),$(2)) && sha256sum $(2)* > SHA256SUMS
	@cd $(call handoff_out,$(1),$(2)) && echo "handoff: $(1) $(2):" $$(ls $(2)*)

endef

# Every level of a revision, the partitions first, since the top's views read theirs.
.PHONY: handoff handoff-a0 handoff-b1 handoff-c0
handoff-a0:
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_check,A0,$(level)))
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_level,A0,$(level)))

handoff-b1:
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_check,B1,$(level)))
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_level,B1,$(level)))

handoff-c0:
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_check,C0,$(level)))
	$(foreach level,$(PARTITIONS) rbs_top,$(call handoff_level,C0,$(level)))

handoff: handoff-a0 handoff-b1 handoff-c0

# The handed-off constraints must stand alone and time the layout as the project's do.
# For each of A0, B1 and C0, each level and mode, the final layout with the hand-off's
# wires is timed at every corner once under the project's constraints, as the hand-off
# session read them, and once under the handed-off file alone, in a session that never
# reads the helper. The worst setup and hold slack of every input and output port must
# agree within the tolerance at every corner. A missing file, a session that does not
# finish, a warning while the handed-off file is read, or a line that cannot be read fails.
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_DIR)/sdc_check
HANDOFF_SDC_CHECK_REVISIONS ?= A0 B1 C0
HANDOFF_SDC_CHECK_LEVELS ?= $(PARTITIONS) rbs_top
HANDOFF_SDC_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_SDC_CHECK_TOLERANCE := 0.1
# the handed-off file of every case; the -fails target points it at a bad copy
HANDOFF_SDC_CHECK_FILE ?=
HANDOFF_SDC_CHECK_SCRIPT = $(ROOT)/flow/scripts/handoff_sdc_check.tcl
HANDOFF_SDC_CHECK_JUDGE = $(ROUTER_EXE) -threads 1 -no_init -no_splash -exit $(HANDOFF_SDC_CHECK_SCRIPT)
HANDOFF_SDC_CHECK_CASES = $(foreach revision,$(HANDOFF_SDC_CHECK_REVISIONS),$(foreach level,$(HANDOFF_SDC_CHECK_LEVELS), \
  $(foreach mode,$(HANDOFF_SDC_CHECK_MODES),$(revision):$(level):$(mode))))
handoff_case = $(strip $(word $(1),$(subst :, ,$(2))))
handoff_checked_sdc = $(or $(HANDOFF_SDC_CHECK_FILE),$(call handoff_sdc_file,$(1),$(2),$(3)))
handoff_check_stem = $(HANDOFF_SDC_CHECK_DIR)/$(1)_$(2)_$(3)
handoff_check_inputs = $(call handoff_database,$(1),$(2)) $(call handoff_project_sdcs,$(1),$(2),$(3)) \
  $(call handoff_checked_sdc,$(1),$(2),$(3)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_out,$(1),$(2))/$(2)_$(corner).spef \
  $(if $(filter $(2),$(PARTITIONS)),,$(foreach partition,$(PARTITIONS),$(call handoff_out,$(1),$(partition))/$(partition)_$(corner).lib)))

# time one case under one kind of constraints, project or handoff
# A session that fails leaves no table, which the comparison counts as a failure.
# Every warning or error while the constraints are read is kept beside the table.
define handoff_sdc_check_time
	@$(call handoff_sdc_flow,$(1),$(2)) RUN_SCRIPT=$(HANDOFF_SDC_CHECK_SCRIPT) RUN_LOG_NAME_STEM=$(1)_$(2)_$(3)_$(4) \
	  WORK_HOME=$(HANDOFF_SDC_CHECK_DIR)/work RESULTS_DIR=$(HANDOFF_SDC_CHECK_DIR)/work \
	  REPORTS_DIR=$(HANDOFF_SDC_CHECK_DIR)/work OBJECTS_DIR=$(HANDOFF_SDC_CHECK_DIR)/work/objects \
	  LOG_DIR=$(HANDOFF_SDC_CHECK_DIR)/logs HANDOFF_CHECK_STEP=time HANDOFF_CHECK_KIND=$(4) \
	  HANDOFF_CHECK_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_CHECK_DB=$(call handoff_database,$(1),$(2)) \
	  HANDOFF_CHECK_SPEF=$(call handoff_out,$(1),$(2))/$(2)_%.spef HANDOFF_CHECK_SDC='$(5)' \
	  HANDOFF_CHECK_TABLE=$(call handoff_check_stem,$(1),$(2),$(3))_$(4).txt > /dev/null 2>&1 || { \
	  grep -v '^read ' $(HANDOFF_SDC_CHECK_DIR)/logs/$(1)_$(2)_$(3)_$(4).log | tail -n 5; \
	  echo "handoff-sdc-check: the $(4) session of $(1) $(2) $(3) failed" >&2; }
	@sed -n '/^handoff sdc check: reading/,/^handoff sdc check: read$$/p' $(HANDOFF_SDC_CHECK_DIR)/logs/$(1)_$(2)_$(3)_$(4).log \
	  | grep -E 'WARNING|ERROR|Error' > $(call handoff_check_stem,$(1),$(2),$(3))_$(4).warnings || true

endef

# one case: both sessions, then the comparison, which adds its lines to the summary
define handoff_sdc_check_case
	@echo "handoff-sdc-check: $(1) $(2) $(3)"
	$(call handoff_sdc_check_time,$(1),$(2),$(3),project,$(call handoff_project_sdcs,$(1),$(2),$(3)))
	$(call handoff_sdc_check_time,$(1),$(2),$(3),handoff,$(call handoff_checked_sdc,$(1),$(2),$(3)))
	@HANDOFF_CHECK_STEP=compare HANDOFF_CHECK_NAME='$(1) $(2) $(3)' HANDOFF_CHECK_TOLERANCE=$(HANDOFF_SDC_CHECK_TOLERANCE) \
	  HANDOFF_CHECK_PROJECT=$(call handoff_check_stem,$(1),$(2),$(3))_project.txt \
	  HANDOFF_CHECK_HANDOFF=$(call handoff_check_stem,$(1),$(2),$(3))_handoff.txt \
	  HANDOFF_CHECK_WARNINGS='$(addprefix $(call handoff_check_stem,$(1),$(2),$(3))_,project.warnings handoff.warnings)' \
	  HANDOFF_CHECK_DETAIL=$(call handoff_check_stem,$(1),$(2),$(3))_ports.txt \
	  HANDOFF_CHECK_SUMMARY=$(HANDOFF_SDC_CHECK_DIR)/summary.txt $(HANDOFF_SDC_CHECK_JUDGE) \
	  > $(HANDOFF_SDC_CHECK_DIR)/logs/$(1)_$(2)_$(3)_compare.log 2>&1 || true
	@tail -n 1 $(HANDOFF_SDC_CHECK_DIR)/summary.txt

endef

.PHONY: handoff-sdc-check handoff-sdc-check-fails
handoff-sdc-check:
	@missing=0; for file in $(sort $(foreach case,$(HANDOFF_SDC_CHECK_CASES),$(call handoff_check_inputs,$(call \
	    handoff_case,1,$(case)),$(call handoff_case,2,$(case)),$(call handoff_case,3,$(case))))); do \
	  test -f $$file || { echo "handoff-sdc-check: $$file is missing" >&2; missing=1; }; \
	done; test $$missing = 0 || { echo "handoff-sdc-check: cannot run without the files above; make handoff first" >&2; false; }
	@rm -rf $(HANDOFF_SDC_CHECK_DIR)
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)/logs
	@: > $(HANDOFF_SDC_CHECK_DIR)/summary.txt
	$(foreach case,$(HANDOFF_SDC_CHECK_CASES),$(call handoff_sdc_check_case,$(call handoff_case,1,$(case)),$(call \
	  handoff_case,2,$(case)),$(call handoff_case,3,$(case))))
	@echo "handoff-sdc-check: summary ($(HANDOFF_SDC_CHECK_DIR)/summary.txt)"
	@cat $(HANDOFF_SDC_CHECK_DIR)/summary.txt
	@passed=$$(grep -c ': pass$$' $(HANDOFF_SDC_CHECK_DIR)/summary.txt); \
	if grep -q ': FAIL$$' $(HANDOFF_SDC_CHECK_DIR)/summary.txt || test "$$passed" != $(words $(HANDOFF_SDC_CHECK_CASES)); then \
	  echo "handoff-sdc-check: FAIL, $$passed of $(words $(HANDOFF_SDC_CHECK_CASES)) cases agree" >&2; false; \
	else \
	  echo "handoff-sdc-check: every handed-off file gives the port slacks of the project's constraints"; \
	fi

# The check must also be seen to fail. The bad copies are made from the slice's A0
# functional file: one with the maximum input delay of one port 50 ps later, which must
# fail on that port's setup at every corner and on nothing else, and one that sources
# the helper, whose session must stop. A handed-off file that is not there must fail too.
HANDOFF_SDC_FAILS_DIR = $(HANDOFF_DIR)/sdc_check_fails
HANDOFF_SDC_FAILS_SOURCE = $(call handoff_sdc_file,A0,rbs_slice,func)
HANDOFF_SDC_FAILS_PORT = lane_valid[0]
HANDOFF_SDC_FAILS_SHIFT = 50
HANDOFF_SDC_FAILS_LATE = $(HANDOFF_SDC_FAILS_DIR)/rbs_slice.func.late_port.sdc
HANDOFF_SDC_FAILS_SOURCED = $(HANDOFF_SDC_FAILS_DIR)/rbs_slice.func.sourced.sdc
HANDOFF_SDC_FAILS_CHECK = $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_CHECK_REVISIONS=A0 \
  HANDOFF_SDC_CHECK_LEVELS=rbs_slice HANDOFF_SDC_CHECK_MODES=func

handoff-sdc-check-fails:
	@test -f $(HANDOFF_SDC_FAILS_SOURCE) || { echo "handoff-sdc-check: $(HANDOFF_SDC_FAILS_SOURCE) is missing; make handoff-a0 first" >&2; false; }
	@rm -rf $(HANDOFF_SDC_FAILS_DIR)
	@mkdir -p $(HANDOFF_SDC_FAILS_DIR)
	@awk -v port='[get_ports {$(HANDOFF_SDC_FAILS_PORT)}]' -v shift=$(HANDOFF_SDC_FAILS_SHIFT) \
	  '/^set_input_delay / && / -max / && substr($$0, length($$0) - length(port) + 1) == port { \
	  $$2 = sprintf("%.4f", $$2 + shift); changed++ } { print } END { exit changed != 1 }' \
	  $(HANDOFF_SDC_FAILS_SOURCE) > $(HANDOFF_SDC_FAILS_LATE) || { \
	  echo "handoff-sdc-check: no single maximum input delay of $(HANDOFF_SDC_FAILS_PORT) to alter" >&2; false; }
	@echo "handoff-sdc-check: the slice's A0 func file with $(HANDOFF_SDC_FAILS_PORT) $(HANDOFF_SDC_FAILS_SHIFT) ps later:"
	@diff $(HANDOFF_SDC_FAILS_SOURCE) $(HANDOFF_SDC_FAILS_LATE) | grep '^[<>]' | cut -c1-160 || true
	@if $(HANDOFF_SDC_FAILS_CHECK) HANDOFF_SDC_CHECK_DIR=$(HANDOFF_SDC_FAILS_DIR)/late_port \
	    HANDOFF_SDC_CHECK_FILE=$(HANDOFF_SDC_FAILS_LATE); then \
	  echo "handoff-sdc-check: passed a file with a port delay 50 ps off" >&2; false; fi
	@summary=$(HANDOFF_SDC_FAILS_DIR)/late_port/summary.txt; \
	  count=$$(grep -c ': FAIL$$' $$summary); \
	  ports=$$(grep -F '$(HANDOFF_SDC_FAILS_PORT) setup at ' $$summary | grep -c 'ps apart: FAIL$$'); \
	  if test "$$count" = 4 && test "$$ports" = 3; then \
	    echo "handoff-sdc-check: failed on the setup of $(HANDOFF_SDC_FAILS_PORT) at every corner, and on nothing else, as it must"; \
	  else echo "handoff-sdc-check: failed, but not on the setup of $(HANDOFF_SDC_FAILS_PORT) alone" >&2; false; fi
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_SDC_FAILS_SOURCE); } > $(HANDOFF_SDC_FAILS_SOURCED)
	@echo "handoff-sdc-check: the same file with the helper sourced"
	@if $(HANDOFF_SDC_FAILS_CHECK) HANDOFF_SDC_CHECK_DIR=$(HANDOFF_SDC_FAILS_DIR)/sourced \
	    HANDOFF_SDC_CHECK_FILE=$(HANDOFF_SDC_FAILS_SOURCED); then \
	  echo "handoff-sdc-check: passed a file that sources the helper" >&2; false; fi
	@grep -q 'sourced /opt/signoff/sdc.tcl' $(HANDOFF_SDC_FAILS_DIR)/sourced/logs/A0_rbs_slice_func_handoff.log || { \
	  echo "handoff-sdc-check: failed, but not on the sourced helper" >&2; false; }
	@echo "handoff-sdc-check: failed on the sourced helper, as it must"
	@echo "handoff-sdc-check: a handed-off file that is not there"
	@if $(HANDOFF_SDC_FAILS_CHECK) HANDOFF_SDC_CHECK_DIR=$(HANDOFF_SDC_FAILS_DIR)/missing \
	    HANDOFF_SDC_CHECK_FILE=$(HANDOFF_SDC_FAILS_DIR)/no_such.sdc; then \
	  echo "handoff-sdc-check: passed without a handed-off file" >&2; false; fi
	@echo "handoff-sdc-check: failed on every bad input, as it must"

# pin order of the level's final layout
PIN_ORDER_FILE = $(ROOT)/pins/$(LEVEL).pins.csv
PIN_ORDER_DEF ?= $(OUT)/final.def
PIN_ORDER_CHECK = python3 $(ROOT)/scripts/check_floorplan.py --pin-order

.PHONY: pin-order-file pin-order-check pin-order-check-fails
# A speed grade keeps the released pin order, and its layout must not rewrite the file.
pin-order-file:
	$(if $(GRADE),@echo "pin-order-file: grade $(GRADE) keeps the released $(PIN_ORDER_FILE)" >&2; false)
	@python3 $(ROOT)/scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_FILE)

# Hold A0's final layout, and B1's once the ECO has written it, to the committed pin order.
# A grade's layout is held to the same released file, and B1 is left to the released grade.
pin-order-check:
ifneq ($(GRADE),)
	@echo "pin-order-check: $(LEVEL) of grade $(GRADE) in $(PIN_ORDER_DEF) against the released order"
endif
	@test -f $(PIN_ORDER_FILE) || { echo "pin-order-check: $(PIN_ORDER_FILE) is missing" >&2; false; }
	@test -f $(PIN_ORDER_DEF) || { echo "pin-order-check: $(PIN_ORDER_DEF) is missing" >&2; false; }
	@$(PIN_ORDER_CHECK) $(PIN_ORDER_FILE) --def $(PIN_ORDER_DEF)
ifeq ($(GRADE),)
	@if test -f $(BUILD)/$(LEVEL)_b1/final.def; then \
	  $(PIN_ORDER_CHECK) $(PIN_ORDER_FILE) --def $(BUILD)/$(LEVEL)_b1/final.def; \
	else \
	  echo "pin-order-check: $(LEVEL) has no B1 layout yet ($(BUILD)/$(LEVEL)_b1/final.def), so only A0 is checked"; \
	fi
endif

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
