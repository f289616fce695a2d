# Flat timing of the whole design

# folders, corners and modes
# A speed grade is timed from its own layouts and constraints, in folders of its own. C0
# is signed off with setup at SS, TT and FF, so it is timed at all three.
FLAT_GRADE = $(if $(GRADE),_$(GRADE))
FLAT_DIR ?= $(BUILD)/flat_timing$(FLAT_GRADE)
FLAT_CORNERS ?= $(if $(filter c0,$(GRADE)),SS TT FF,SS FF)
FLAT_MODES ?= func shift
FLAT_FUNC_SDC ?= $(ROOT)/constraints/rbs_top$(FLAT_GRADE).func.sdc
FLAT_SHIFT_SDC ?= $(ROOT)/constraints/rbs_top$(FLAT_GRADE).shift.sdc
FLAT_TARGETS ?= $(ROOT)/flow/rbs_top$(FLAT_GRADE)/targets.toml
FLAT_OVERLAY_SDC ?=
FLAT_SCRIPT := $(ROOT)/flow/scripts/flat_timing.tcl
FLAT_THREADS := 4
FLAT_PATH_COUNT := 5
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# stages of the levels
# Every level is timed routed, with its extracted wires. For a preview, FLAT_TOP_STAGE and
# FLAT_PACK_STAGE can be set to place or cts, which times that level after placement or
# after the clock tree, with wires estimated from the placement.
FLAT_TOP_STAGE ?= final
FLAT_PACK_STAGE ?= final
FLAT_STAGE_rbs_top = $(FLAT_TOP_STAGE)
FLAT_STAGE_rbs_pack = $(FLAT_PACK_STAGE)
FLAT_STAGE_rbs_slice = final
FLAT_LEVELS := rbs_top rbs_slice rbs_pack
FLAT_ESTIMATED = $(foreach level,$(FLAT_LEVELS),$(if $(filter-out final,$(FLAT_STAGE_$(level))),$(level)))

# A placed top has no tree, so its clocks are ideal. The latency of a partition with a tree
# is then counted from its clock pin, which is given the transition of the slice's clock
# pin in its own sign-off, in ps.
FLAT_ROOT_TRANSITION_SS := 25
FLAT_ROOT_TRANSITION_FF := 13

# result folders of each level
# The partitions are those of the grade that the top is placed on.
FLAT_RESULTS ?= $(BUILD)
FLAT_TOP_RESULTS ?= $(FLAT_RESULTS)/rbs_top$(FLAT_GRADE)/results
FLAT_SLICE_RESULTS ?= $(FLAT_RESULTS)/$(call PARTITION_STEM,rbs_slice)/results
FLAT_PACK_RESULTS ?= $(FLAT_RESULTS)/$(call PARTITION_STEM,rbs_pack)/results
FLAT_RESULTS_rbs_top = $(FLAT_TOP_RESULTS)
FLAT_RESULTS_rbs_slice = $(FLAT_SLICE_RESULTS)
FLAT_RESULTS_rbs_pack = $(FLAT_PACK_RESULTS)

# names of a routed level's netlist and wires
# A % in the name of the wires stands for the corner, for levels extracted at each corner.
FLAT_FINAL_NETLIST ?= 6_final.v
FLAT_FINAL_SPEF ?= 6_final.spef

# files of each level, copied first, so that every session times the same ones
# The netlist of a level after the clock tree is written from its database.
flat_stem = $(if $(filter place,$(1)),3_place,$(if $(filter cts,$(1)),4_cts,6_final))
flat_kinds = $(if $(filter place,$(1)),v odb,$(if $(filter cts,$(1)),odb,v spef))
flat_final = $(if $(filter v,$(1)),$(FLAT_FINAL_NETLIST),$(subst %,$(2),$(FLAT_FINAL_SPEF)))
flat_name = $(if $(filter final,$(FLAT_STAGE_$(1))),$(call flat_final,$(2),$(3)),$(call flat_stem,$(FLAT_STAGE_$(1))).$(2))
flat_result = $(FLAT_RESULTS_$(1))/$(call flat_name,$(1),$(2),$(3))
flat_corner_tag = $(if $(and $(filter spef,$(1)),$(findstring %,$(FLAT_FINAL_SPEF))),_$(2))
flat_copy = $(FLAT_DIR)/inputs/$(1)_$(FLAT_STAGE_$(1))$(call flat_corner_tag,$(2),$(3)).$(2)
flat_netlist = $(if $(filter cts,$(FLAT_STAGE_$(1))),$(FLAT_DIR)/$(1)_cts.v,$(call flat_copy,$(1),v))
flat_spef = $(if $(filter final,$(FLAT_STAGE_$(1))),$(call flat_copy,$(1),spef,$(2)),$(FLAT_DIR)/$(1)_$(FLAT_STAGE_$(1)).spef)
FLAT_COPIES = $(sort $(foreach corner,$(FLAT_CORNERS),$(foreach level,$(FLAT_LEVELS), \
  $(foreach kind,$(call flat_kinds,$(FLAT_STAGE_$(level))), \
  $(call flat_result,$(level),$(kind),$(corner)):$(call flat_copy,$(level),$(kind),$(corner))))))
FLAT_NETLISTS = $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))

# parts of the design at a corner, each with its stage and wires
flat_part = $(1) $(FLAT_STAGE_$(2)) $(call flat_spef,$(2),$(3))
flat_parts = $(call flat_part,rbs_top,rbs_top,$(1)) \
  $(foreach slice,$(FLAT_SLICES),$(call flat_part,$(slice),rbs_slice,$(1))) $(call flat_part,u_pack,rbs_pack,$(1))
flat_sdc = $(if $(filter func,$(1)),$(FLAT_FUNC_SDC),$(FLAT_SHIFT_SDC))

# the limit on the spread of the slices' mean latency
FLAT_SPREAD_LIMIT = $(shell awk -F' *= *' '/^\[/ { table = $$1 } table == "[flat_timing]" && \
  $$1 == "slice_latency_spread_ps" { print $$2 }' $(FLAT_TARGETS))

# The libraries are those of the stock flow's corner, with every Vt, and the SRAM views
# of both partitions, as the flow reads them. They are read from the grade's own
# settings, which name its Vts.
FLAT_LIBRARY_CONFIGS ?= $(addsuffix $(FLAT_GRADE),$(PARTITIONS))
flat_setting = $(CLEAN_ENV) $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk $(addprefix print-,$(2)) | sed 's/^[^:]*: *//'

define flat_libraries
	@for partition in $(FLAT_LIBRARY_CONFIGS); do \
	  $(call flat_setting,$$partition,$(call platform_corner,$(1))_NLDM_LIB_FILES ADDITIONAL_LIBS) || exit 1; \
	done | tr ' ' '\n' | awk 'NF && !seen[$$0]++' > $(FLAT_DIR)/libraries_$(1).txt
	@for library in $$(cat $(FLAT_DIR)/libraries_$(1).txt); do test -f $$library || { \
	  echo "flat timing: the library $$library is missing" >&2; exit 1; }; done
	@test -s $(FLAT_DIR)/libraries_$(1).txt || { echo "flat timing: no libraries found at $(1)" >&2; false; }

endef

# the script on the router, with a fixed thread count
FLAT_TOOL = $(ROUTER_EXE) -threads $(FLAT_THREADS) -no_init -no_splash -exit $(FLAT_SCRIPT)
FLAT_ENV = FLAT_REPORTS=$(FLAT_DIR) FLAT_TOP=rbs_top FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_PATH_COUNT=$(FLAT_PATH_COUNT)

# wires of a level before routing, estimated from its placement
define flat_estimate
	@echo "flat timing: estimating the wires of $(1) at $(FLAT_STAGE_$(1))"
	@FLAT_STEP=estimate FLAT_LIBS="$$(cat $(FLAT_DIR)/libraries_SS.txt)" FLAT_DB=$(call flat_copy,$(1),odb) \
	  FLAT_NETLIST=$(if $(filter cts,$(FLAT_STAGE_$(1))),$(call flat_netlist,$(1))) FLAT_SPEF=$(call flat_spef,$(1)) \
	  FLAT_RC=$(PLATFORM_DIR)/setRC.tcl FLAT_CLOCK_LAYER=$(CTS_WIRE_LAYER) $(FLAT_TOOL) > $(FLAT_DIR)/$(1)_estimate.log 2>&1 \
	  || { grep -v '^read ' $(FLAT_DIR)/$(1)_estimate.log | tail -n 20; \
	  echo "flat timing: see $(FLAT_DIR)/$(1)_estimate.log" >&2; false; }

endef

# one mode at one corner, in a session of its own
# A session that fails leaves no summary, which the judgement counts as a failure.
define flat_session
	@echo "flat timing: $(1) $(2)"
	@FLAT_STEP=time FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(call flat_sdc,$(2)) FLAT_OVERLAYS='$(FLAT_OVERLAY_SDC)' \
	  FLAT_PARTS='$(call flat_parts,$(1))' FLAT_ROOT_TRANSITION=$(FLAT_ROOT_TRANSITION_$(1)) \
	  FLAT_LIBS="$$(cat $(FLAT_DIR)/libraries_$(1).txt)" $(FLAT_ENV) \
	  $(FLAT_TOOL) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || { grep -v '^read ' $(FLAT_DIR)/$(1)_$(2).log | tail -n 20; \
	  echo "flat timing: the $(1) $(2) session failed, see $(FLAT_DIR)/$(1)_$(2).log" >&2; }

endef

# checks before the sessions start
FLAT_UNROOTED = $(strip $(foreach corner,$(FLAT_CORNERS),$(if $(FLAT_ROOT_TRANSITION_$(corner)),,$(corner))))
FLAT_TOP_FINAL = $(sort $(foreach corner,$(FLAT_CORNERS),$(foreach kind,v spef,$(call flat_result,rbs_top,$(kind),$(corner)))))

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR)
	@$(if $(filter-out final cts place,$(FLAT_TOP_STAGE) $(FLAT_PACK_STAGE)),echo "flat timing: a stage is final or \
	  cts or place and not $(filter-out final cts place,$(FLAT_TOP_STAGE) $(FLAT_PACK_STAGE))" >&2; false)
	@$(if $(and $(filter-out place,$(FLAT_TOP_STAGE)),$(filter place,$(FLAT_PACK_STAGE))),echo "flat timing: a top \
	  with a tree is timed with a pack that has one" >&2; false)
	@$(if $(and $(filter place,$(FLAT_TOP_STAGE)),$(FLAT_UNROOTED)),echo "flat timing: a placed top has no clock \
	  root transition at $(FLAT_UNROOTED)" >&2; false)
	@$(if $(filter final,$(FLAT_TOP_STAGE)),for file in $(FLAT_TOP_FINAL); do test -f $$file || { \
	  echo "flat timing: the top has no routed netlist and wires yet ($$file is missing);" \
	  "FLAT_TOP_STAGE=place times its placed netlist with estimated wires instead" >&2; exit 1; }; done)
	@for file in $(foreach copy,$(FLAT_COPIES),$(firstword $(subst :, ,$(copy)))) \
	  $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode))) $(FLAT_OVERLAY_SDC); do test -f $$file || { \
	  echo "flat timing: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(FLAT_DIR)/inputs
	@for copy in $(FLAT_COPIES); do cp $${copy%%:*} $${copy#*:} || exit 1; done
	@echo "flat timing: top at $(FLAT_TOP_STAGE), pack at $(FLAT_PACK_STAGE), slices at final, at $(FLAT_CORNERS)"
	@$(if $(FLAT_OVERLAY_SDC),echo "flat timing: the constraints of each mode are followed by $(FLAT_OVERLAY_SDC)")
	$(foreach corner,$(sort SS $(FLAT_CORNERS)),$(call flat_libraries,$(corner)))
	$(foreach level,$(FLAT_ESTIMATED),$(call flat_estimate,$(level)))
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode))))
	@FLAT_STEP=judge FLAT_CORNERS='$(FLAT_CORNERS)' FLAT_MODES='$(FLAT_MODES)' FLAT_SPREAD_LIMIT='$(FLAT_SPREAD_LIMIT)' \
	  FLAT_SPREAD_PARTS='$(FLAT_SLICES)' FLAT_SPREAD_CLOCK=core_clk $(FLAT_ENV) $(FLAT_TOOL) > $(FLAT_DIR)/judge.log 2>&1; \
	  status=$$?; cat $(FLAT_DIR)/summary.txt 2>/dev/null || tail -n 20 $(FLAT_DIR)/judge.log; exit $$status

# The check must also be seen to fail: with core_clk at 600 ps, setup fails flat.
FLAT_FAILS_DIR := $(BUILD)/flat_timing_fails$(FLAT_GRADE)
FLAT_FAILS_SDC := $(BUILD)/flat_timing_short_period$(FLAT_GRADE).sdc
# the core period of the constraints, which the bad copy shortens
FLAT_CORE_PERIOD = $(shell awk '/^create_clock -name core_clk / { for (i = 1; i < NF; i++) \
  if ($$i == "-period") print $$(i + 1) }' $(FLAT_FUNC_SDC))

.PHONY: flat-timing-fails
flat-timing-fails:
	@rm -rf $(FLAT_FAILS_DIR)
	@mkdir -p $(BUILD)
	@sed '/create_clock -name core_clk/s/-period $(FLAT_CORE_PERIOD)/-period 600/' $(FLAT_FUNC_SDC) > $(FLAT_FAILS_SDC)
	@if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_FAILS_DIR) FLAT_CORNERS=SS FLAT_MODES=func \
	    FLAT_FUNC_SDC=$(FLAT_FAILS_SDC); then \
	  echo "flat timing: passed a design that misses its period" >&2; false; \
	elif grep -q '^SS func setup: .*: FAIL$$' $(FLAT_FAILS_DIR)/summary.txt 2>/dev/null; then \
	  echo "flat timing: failed on setup at the short period, as it must"; \
	else \
	  echo "flat timing: failed, but not on setup at the short period" >&2; false; \
	fi

# The reset paths must also be seen to fail: with both resets declared false, no path
# into a partition's first synchronizer stage is bounded.
FLAT_RESET_FAILS_DIR := $(BUILD)/flat_timing_reset_fails$(FLAT_GRADE)
FLAT_RESET_FAILS_SDC := $(ROOT)/tests/cases/flat_timing/unbounded_resets.sdc

.PHONY: flat-timing-reset-fails
flat-timing-reset-fails:
	@if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_RESET_FAILS_DIR) FLAT_CORNERS=SS FLAT_MODES=func \
	    FLAT_OVERLAY_SDC=$(FLAT_RESET_FAILS_SDC); then \
	  echo "flat timing: passed a design whose reset paths are unbounded" >&2; false; \
	elif grep -q '^SS func reset .* unbounded .*: FAIL$$' $(FLAT_RESET_FAILS_DIR)/summary.txt 2>/dev/null && \
	    ! grep -q '^SS func reset .*: pass$$' $(FLAT_RESET_FAILS_DIR)/summary.txt; then \
	  echo "flat timing: failed on the unbounded reset paths, as it must"; \
	else \
	  echo "flat timing: failed, but not on every reset path" >&2; false; \
	fi

# revision B1, routed at every level and extracted at each corner
# Its hold uncertainty is read after the constraints of each mode.
FLAT_B1_DIR ?= $(BUILD)/flat_timing_b1
FLAT_B1_CORNERS ?= SS TT FF
FLAT_B1_TOP_RESULTS ?= $(BUILD)/rbs_top_b1
FLAT_B1_SLICE_RESULTS ?= $(BUILD)/rbs_slice_b1
FLAT_B1_PACK_RESULTS ?= $(BUILD)/rbs_pack_b1
FLAT_B1_NETLIST ?= final.v
FLAT_B1_SPEF ?= final_%.spef
FLAT_B1_HOLD_SDC ?= $(ROOT)/constraints/b1_hold.sdc
FLAT_B1_INPUTS = $(FLAT_B1_HOLD_SDC) $(sort $(foreach results,$(FLAT_B1_TOP_RESULTS) $(FLAT_B1_SLICE_RESULTS) \
  $(FLAT_B1_PACK_RESULTS),$(results)/$(FLAT_B1_NETLIST) \
  $(foreach corner,$(FLAT_B1_CORNERS),$(results)/$(subst %,$(corner),$(FLAT_B1_SPEF)))))

.PHONY: flat-timing-b1
flat-timing-b1:
	@missing=0; for file in $(FLAT_B1_INPUTS); do test -f $$file || { \
	  echo "flat timing: $$file is missing" >&2; missing=1; }; done; \
	  if [ $$missing = 1 ]; then echo "flat timing: revision B1 is not timed, since the files above are missing" >&2; \
	  exit 1; fi
	@echo "flat timing: revision B1 from $(FLAT_B1_TOP_RESULTS), $(FLAT_B1_SLICE_RESULTS) and $(FLAT_B1_PACK_RESULTS)"
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_B1_DIR) FLAT_CORNERS='$(FLAT_B1_CORNERS)' \
	  FLAT_TOP_STAGE=final FLAT_PACK_STAGE=final FLAT_TOP_RESULTS=$(FLAT_B1_TOP_RESULTS) \
	  FLAT_SLICE_RESULTS=$(FLAT_B1_SLICE_RESULTS) FLAT_PACK_RESULTS=$(FLAT_B1_PACK_RESULTS) \
	  FLAT_FINAL_NETLIST=$(FLAT_B1_NETLIST) FLAT_FINAL_SPEF=$(FLAT_B1_SPEF) FLAT_OVERLAY_SDC=$(FLAT_B1_HOLD_SDC)
