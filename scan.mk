# Scan shift through the stitched chains

include $(ROOT)/tools/sim.mk

SCAN_DIR = $(BUILD)/scan_sim$(if $(GRADE),_$(GRADE))
SCAN_THREADS := 4
SCAN_TOP := rbs_scan_shift_tb
SCAN_BENCH = $(ROOT)/tests/scan_shift/rbs_scan_shift_tb.sv
SCAN_CHAINS_TOOL = python3 $(ROOT)/tests/scan_shift/scan_chains.py
SCAN_NETLIST = $(OUT)/final.v

# Vts copied from the kit's RVT models, each with its folder and cell suffix
# A grade whose layout may use SLVT cells also takes SLVT copies.
SCAN_COPIED_VTS = LVT $(filter SLVT,$(ASAP7_USE_VT))
SCAN_LVT_DIR = $(SCAN_DIR)/cells_lvt
SCAN_LVT_SUFFIX := L
SCAN_SLVT_DIR = $(SCAN_DIR)/cells_slvt
SCAN_SLVT_SUFFIX := SL

# grade and build folder of each level
# The partitions of the top are those of the grade that the top is placed on.
scan_grade = $(if $(filter $(LEVEL),$(1)),$(GRADE),$(PARTITION_GRADE))
scan_folder = $(BUILD)/$(1)$(if $(call scan_grade,$(1)),_$(call scan_grade,$(1)))
scan_make = make LEVEL=$(1)$(if $(call scan_grade,$(1)), GRADE=$(call scan_grade,$(1)))

# partitions of the top, traced and simulated from their own routed netlists
SCAN_LEVELS = $(if $(SCAN_PARTITION_ORDER),$(PARTITIONS)) $(LEVEL)
SCAN_PARTITION_NETLISTS = $(if $(SCAN_PARTITION_ORDER),$(foreach partition,$(PARTITIONS),$(call scan_folder,$(partition))/final.v))
SCAN_TRACE_OPTIONS = $(addprefix --partition ,$(SCAN_PARTITION_NETLISTS)) \
  $(if $(SCAN_PARTITION_ORDER),--order $(SCAN_PARTITION_ORDER)) \
  $(if $(SCAN_PARTITION_CLOCKS),--lockups $(SCAN_PARTITION_CLOCKS))

# the kit's cell models, the LVT and SLVT copies and the macro models, as for the reset check
SCAN_MODELS = $(foreach group,$(XSIM_CELL_GROUPS),$(wildcard $(XSIM_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(foreach vt,$(SCAN_COPIED_VTS),$(foreach group,$(XSIM_CELL_GROUPS),$(SCAN_$(vt)_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_*.v)) \
  $(ROOT)/rtl/rbs_pkg.sv $(XSIM_MACRO_MODELS)

# copy the RVT models to the names of Vt $(2), whose cells end in $(3), into folder $(1)
define scan_vt_models
	@rm -rf $(1)
	@mkdir -p $(1)
	@for group in $(XSIM_CELL_GROUPS); do \
	  for file in $(XSIM_CELL_DIR)/asap7sc7p5t_$${group}_RVT_TT_*.v; do \
	    name=$$(basename $$file); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(3)/g' $$file > $(1)/$${name/_RVT_/_$(2)_}; \
	  done; \
	done

endef

scan_cell_copies = $(foreach vt,$(SCAN_COPIED_VTS),$(call scan_vt_models,$(SCAN_$(vt)_DIR),$(vt),$(SCAN_$(vt)_SUFFIX)))

# The netlist of level $(1) must come from the current stitching scripts through every later
# stage, because the clock tree stage clears the routed results but leaves the last final.v.
scan_stage_inputs = $(addprefix cts:,$(ROOT)/flow/scripts/scan_stitch.tcl $(wildcard $(ROOT)/flow/$(1)/scan_partitions.tcl)) \
  route:$(call scan_folder,$(1))/results/4_cts.odb final:$(call scan_folder,$(1))/results/5_route.odb

define scan_netlist_check
	@test -f $(call scan_folder,$(1))/final.v || { \
	  echo "scan-shift: no stitched netlist of $(1), run $(call scan_make,$(1)) final" >&2; false; }
	@for pair in $(call scan_stage_inputs,$(1)); do \
	  file=$${pair#*:}; \
	  test -f $$file && grep -q -F "$$(sha256sum $$file | cut -d ' ' -f 1)" $(call scan_folder,$(1))/$${pair%%:*}.inputs || { \
	    echo "scan-shift: $(call scan_folder,$(1))/final.v is older than $$file, run $(call scan_make,$(1)) final" >&2; exit 1; }; \
	done

endef

# trace the chains of netlist $(2) into folder $(1), with the file list of the run
define scan_trace
	@mkdir -p $(1)
	@$(SCAN_CHAINS_TOOL) trace $(2) $(1)/chains.txt $(SCAN_TRACE_OPTIONS) | tee $(1)/chains.log
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_PARTITION_NETLISTS) $(2) $(SCAN_BENCH) > $(1)/files.f
endef

# shift the chains traced in folder $(1)
scan_shift = $(call SIM_RUN,$(SCAN_TOP),$(1)/files.f,$(SCAN_THREADS)) $(SIM_NETLIST_OPTIONS) \
  -D SCAN_LEVEL=$(LEVEL) $$(grep -q '^ *input step_clk;' $(2) && echo -D SCAN_STEP_CLK) \
  +chains=$(1)/chains.txt 2>&1 | tee $(1)/shift.log

.PHONY: scan-shift
scan-shift:
	@echo "scan-shift: stitched netlist of $(LEVEL)"
	$(foreach level,$(SCAN_LEVELS),$(call scan_netlist_check,$(level)))
	$(scan_cell_copies)
	$(call scan_trace,$(SCAN_DIR)/$(LEVEL),$(SCAN_NETLIST))
	@$(call scan_shift,$(SCAN_DIR)/$(LEVEL),$(SCAN_NETLIST))
	@grep -q '^[0-9]* passed, 0 failed$$' $(SCAN_DIR)/$(LEVEL)/shift.log

# The check must also be seen to fail. The copy swaps the SI nets of the middle flops of
# chains 3 and 11, which keeps every flop on a chain of the same length but sends the
# first half of each chain out through the second half of the other. At the top the copy
# swaps the two links into u_pack instead, so each chain crosses at a partition boundary.
SCAN_BAD_DIR = $(SCAN_DIR)/$(LEVEL)_crossed
SCAN_BAD_NETLIST = $(SCAN_BAD_DIR)/$(notdir $(SCAN_NETLIST))
SCAN_SWAP_OPTIONS = $(if $(SCAN_PARTITION_ORDER),--instance u_pack)

.PHONY: scan-shift-fails
scan-shift-fails:
	@echo "scan-shift: stitched netlist of $(LEVEL) with chains 3 and 11 crossed"
	$(foreach level,$(SCAN_LEVELS),$(call scan_netlist_check,$(level)))
	$(scan_cell_copies)
	@rm -rf $(SCAN_BAD_DIR)
	@mkdir -p $(SCAN_BAD_DIR)
	@$(SCAN_CHAINS_TOOL) swap $(SCAN_NETLIST) $(SCAN_BAD_NETLIST) --swap 3 11 $(SCAN_SWAP_OPTIONS) > $(SCAN_BAD_DIR)/swap.log
	@grep 'swapped' $(SCAN_BAD_DIR)/swap.log
	$(call scan_trace,$(SCAN_BAD_DIR),$(SCAN_BAD_NETLIST))
	@if $(call scan_shift,$(SCAN_BAD_DIR),$(SCAN_BAD_NETLIST)); then \
	  echo "scan-shift: passed a netlist with two crossed chains" >&2; false; fi
	@grep -q '^FAIL: chain 3,' $(SCAN_BAD_DIR)/shift.log && grep -q '^FAIL: chain 11,' $(SCAN_BAD_DIR)/shift.log && \
	  grep -q '^14 passed, 2 failed$$' $(SCAN_BAD_DIR)/shift.log || { \
	  echo "scan-shift: the run failed, but not on chains 3 and 11 alone, see $(SCAN_BAD_DIR)/shift.log" >&2; false; }
	@echo "scan-shift: failed on the crossed chains, as it must"

# The tracer must also be seen to fail on what the simulation cannot see. The small top in
# tests/cases/scan_trace runs chain 0 through its partitions in the wrong order and clocks
# the lockup latch of chain 1 on core_clk.
SCAN_TRACE_CASE = $(ROOT)/tests/cases/scan_trace
SCAN_TRACE_BAD_DIR = $(SCAN_DIR)/scan_trace_case

.PHONY: scan-trace-fails
scan-trace-fails:
	@echo "scan-shift: chains of a small top with a misplaced partition and a lockup latch on the wrong clock"
	@rm -rf $(SCAN_TRACE_BAD_DIR)
	@mkdir -p $(SCAN_TRACE_BAD_DIR)
	@if $(SCAN_CHAINS_TOOL) trace $(SCAN_TRACE_CASE)/top.v $(SCAN_TRACE_BAD_DIR)/chains.txt --chains 2 \
	  --partition $(SCAN_TRACE_CASE)/partition.v --order u_first u_second --lockups u_first/1 step_clk \
	  > $(SCAN_TRACE_BAD_DIR)/chains.log 2>&1; then \
	  cat $(SCAN_TRACE_BAD_DIR)/chains.log; echo "scan-shift: passed a misplaced partition and lockup latch" >&2; false; fi
	@cat $(SCAN_TRACE_BAD_DIR)/chains.log
	@grep -q '^scan: chain 0 runs through u_second u_first, not u_first u_second$$' $(SCAN_TRACE_BAD_DIR)/chains.log && \
	  grep -q '^scan: chain 1: the lockup latch scan_lockup_u_first_1 is not clocked by step_clk$$' $(SCAN_TRACE_BAD_DIR)/chains.log || { \
	  echo "scan-shift: the trace failed, but not on the order and the lockup latch, see $(SCAN_TRACE_BAD_DIR)/chains.log" >&2; false; }
	@echo "scan-shift: failed on the misplaced partition and lockup latch, as it must"
