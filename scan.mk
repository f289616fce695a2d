# Scan shift through the stitched chains

include $(ROOT)/tools/sim.mk

SCAN_DIR = $(BUILD)/scan_sim
SCAN_THREADS := 4
SCAN_TOP := rbs_scan_shift_tb
SCAN_BENCH = $(ROOT)/tests/scan_shift/rbs_scan_shift_tb.sv
SCAN_CHAINS_TOOL = python3 $(ROOT)/tests/scan_shift/scan_chains.py
SCAN_NETLIST = $(OUT)/final.v
SCAN_LVT_DIR = $(SCAN_DIR)/cells_lvt

# the kit's cell models, the LVT copies and the macro models, as for the reset check
SCAN_MODELS = $(foreach group,$(XSIM_CELL_GROUPS),$(wildcard $(XSIM_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(foreach group,$(XSIM_CELL_GROUPS),$(SCAN_LVT_DIR)/asap7sc7p5t_$(group)_LVT_TT_*.v) \
  $(ROOT)/rtl/rbs_pkg.sv $(XSIM_MACRO_MODELS)

# copy the RVT models to LVT names
define scan_lvt_models
	@rm -rf $(SCAN_LVT_DIR)
	@mkdir -p $(SCAN_LVT_DIR)
	@for group in $(XSIM_CELL_GROUPS); do \
	  for file in $(XSIM_CELL_DIR)/asap7sc7p5t_$${group}_RVT_TT_*.v; do \
	    name=$$(basename $$file); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(SCAN_LVT_DIR)/$${name/_RVT_/_LVT_}; \
	  done; \
	done
endef

# The netlist must come from the current stitching script through every later stage,
# because the clock tree stage clears the routed results but leaves the last final.v.
SCAN_STAGE_INPUTS = cts:$(ROOT)/flow/scripts/scan_stitch.tcl route:$(RESULTS)/4_cts.odb final:$(RESULTS)/5_route.odb

define scan_netlist_check
	@test -f $(SCAN_NETLIST) || { \
	  echo "scan-shift: no stitched netlist of $(LEVEL), run make LEVEL=$(LEVEL) final" >&2; false; }
	@for pair in $(SCAN_STAGE_INPUTS); do \
	  file=$${pair#*:}; \
	  test -f $$file && grep -q -F "$$(sha256sum $$file | cut -d ' ' -f 1)" $(OUT)/$${pair%%:*}.inputs || { \
	    echo "scan-shift: $(SCAN_NETLIST) is older than $$file, run make LEVEL=$(LEVEL) final" >&2; exit 1; }; \
	done
endef

# trace the chains of netlist $(2) into folder $(1), with the file list of the run
define scan_trace
	@mkdir -p $(1)
	@$(SCAN_CHAINS_TOOL) trace $(2) $(1)/chains.txt | tee $(1)/chains.log
	@printf '%s\n' $(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(1)/files.f
endef

# shift the chains traced in folder $(1)
scan_shift = $(call SIM_RUN,$(SCAN_TOP),$(1)/files.f,$(SCAN_THREADS)) $(SIM_NETLIST_OPTIONS) \
  -D SCAN_LEVEL=$(LEVEL) $$(grep -q '^ *input step_clk;' $(2) && echo -D SCAN_STEP_CLK) \
  +chains=$(1)/chains.txt 2>&1 | tee $(1)/shift.log

.PHONY: scan-shift
scan-shift:
	@echo "scan-shift: stitched netlist of $(LEVEL)"
	$(scan_netlist_check)
	$(scan_lvt_models)
	$(call scan_trace,$(SCAN_DIR)/$(LEVEL),$(SCAN_NETLIST))
	@$(call scan_shift,$(SCAN_DIR)/$(LEVEL),$(SCAN_NETLIST))
	@grep -q '^[0-9]* passed, 0 failed$$' $(SCAN_DIR)/$(LEVEL)/shift.log

# The check must also be seen to fail. The copy swaps the SI nets of the middle flops of
# chains 3 and 11, which keeps every flop on a chain of the same length but sends the
# first half of each chain out through the second half of the other.
SCAN_BAD_DIR = $(SCAN_DIR)/$(LEVEL)_crossed
SCAN_BAD_NETLIST = $(SCAN_BAD_DIR)/$(notdir $(SCAN_NETLIST))

.PHONY: scan-shift-fails
scan-shift-fails:
	@echo "scan-shift: stitched netlist of $(LEVEL) with chains 3 and 11 crossed"
	$(scan_netlist_check)
	$(scan_lvt_models)
	@rm -rf $(SCAN_BAD_DIR)
	@mkdir -p $(SCAN_BAD_DIR)
	@$(SCAN_CHAINS_TOOL) swap $(SCAN_NETLIST) $(SCAN_BAD_NETLIST) --swap 3 11 > $(SCAN_BAD_DIR)/swap.log
	@grep 'swapped' $(SCAN_BAD_DIR)/swap.log
	$(call scan_trace,$(SCAN_BAD_DIR),$(SCAN_BAD_NETLIST))
	@if $(call scan_shift,$(SCAN_BAD_DIR),$(SCAN_BAD_NETLIST)); then \
	  echo "scan-shift: passed a netlist with two crossed chains" >&2; false; fi
	@grep -q '^FAIL: chain 3,' $(SCAN_BAD_DIR)/shift.log && grep -q '^FAIL: chain 11,' $(SCAN_BAD_DIR)/shift.log && \
	  grep -q '^14 passed, 2 failed$$' $(SCAN_BAD_DIR)/shift.log || { \
	  echo "scan-shift: the run failed, but not on chains 3 and 11 alone, see $(SCAN_BAD_DIR)/shift.log" >&2; false; }
	@echo "scan-shift: failed on the crossed chains, as it must"
