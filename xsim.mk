# Reset from an unknown state

include $(ROOT)/tools/sim.mk

XSIM_DIR = $(BUILD)/xsim$(if $(GRADE),_$(GRADE))
XSIM_THREADS := 4
XSIM_TOP := rbs_reset_x_tb
XSIM_BENCH = $(ROOT)/tests/reset_x/rbs_reset_x_tb.sv

# RTL in the order of the top's design description, then the macro and cell models
XSIM_DESIGN = $(ROOT)/$(if $(GRADE),designs/rbs_top_$(GRADE).json,design.json)
XSIM_RTL = $(addprefix $(ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XSIM_DESIGN)))
XSIM_MODELS = $(sort $(wildcard $(ROOT)/models/*.sv))

# run the bench on the files $(2), with the list and log named $(1)
define reset_x_run
	@mkdir -p $(XSIM_DIR)
	@printf '%s\n' $(2) > $(XSIM_DIR)/$(1).f
	@$(call SIM_RUN,$(XSIM_TOP),$(XSIM_DIR)/$(1).f,$(XSIM_THREADS)) $(3) 2>&1 | tee $(XSIM_DIR)/$(1).log
	@grep -q '^[0-9]* passed, 0 failed$$' $(XSIM_DIR)/$(1).log
endef

.PHONY: reset-x
reset-x:
	@echo "reset-x: RTL of rbs_top$(if $(GRADE), of grade $(GRADE))"
	$(call reset_x_run,rtl,$(XSIM_RTL) $(XSIM_MODELS) $(XSIM_BENCH))

# The check must also be seen to fail. Without the reset of the skid's main valid flag, the
# flag holds its unknown start value through reset wherever the next stage is not ready, and
# host_out_valid is unknown for one cycle after the release.
XSIM_BAD_DIR = $(XSIM_DIR)/skid_no_reset
XSIM_BAD_LOG = $(XSIM_BAD_DIR)/rtl.log

.PHONY: reset-x-fails
reset-x-fails:
	@echo "reset-x: RTL of rbs_top with the skid's main valid flag out of reset"
	@rm -rf $(XSIM_BAD_DIR)
	@mkdir -p $(XSIM_BAD_DIR)
	@perl -0pe 's/if \(rst\) begin\s+main_valid <= 1.b0;\s+end else if \(advance\)/if (advance)/' \
	  $(ROOT)/rtl/rbs_skid.sv > $(XSIM_BAD_DIR)/rbs_skid.sv
	@if cmp -s $(ROOT)/rtl/rbs_skid.sv $(XSIM_BAD_DIR)/rbs_skid.sv; then \
	  echo "reset-x: no reset of main_valid found in rbs_skid.sv, so nothing was removed" >&2; false; fi
	@printf '%s\n' $(patsubst $(ROOT)/rtl/rbs_skid.sv,$(XSIM_BAD_DIR)/rbs_skid.sv,$(XSIM_RTL)) \
	  $(XSIM_MODELS) $(XSIM_BENCH) > $(XSIM_BAD_DIR)/rtl.f
	@# Reword the bench's closing line, so that the expected failure does not read as the tests' summary.
	@if $(call SIM_RUN,$(XSIM_TOP),$(XSIM_BAD_DIR)/rtl.f,$(XSIM_THREADS)) 2>&1 | tee $(XSIM_BAD_LOG) | \
	  sed -E 's/^([0-9]+) passed, ([0-9]+) failed$$/reset-x on the bad RTL: \2 checks failed and \1 held/'; then \
	  echo "reset-x: passed a design with an unknown control output" >&2; false; fi
	@grep -q '^FAIL: host_out_valid is known after core reset' $(XSIM_BAD_LOG) || { \
	  echo "reset-x: the run failed, but not on host_out_valid, see $(XSIM_BAD_LOG)" >&2; false; }
	@echo "reset-x: failed on the bad RTL, as it must"

# synthesized netlists of every level
# The kit has Verilog models of its RVT cells only. The LVT cells take copies of them with the
# suffix changed, since the two differ in timing alone. The kit's model of ICGx1 takes the place
# of the one in models/.
XSIM_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
XSIM_CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
XSIM_LVT_DIR = $(XSIM_DIR)/cells_lvt
XSIM_NETLISTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
XSIM_MACRO_MODELS = $(filter-out %/ICGx1_ASAP7_75t_R.sv %/ICGx5_ASAP7_75t_L.sv,$(XSIM_MODELS))

.PHONY: reset-x-netlist
reset-x-netlist:
	@echo "reset-x: synthesized netlists of $(LEVELS)"
	@for level in $(LEVELS); do \
	  test -f $(BUILD)/$$level/synth/$$level.v || { \
	    echo "reset-x: no netlist of $$level, run make LEVEL=$$level synth" >&2; exit 1; }; \
	  if sha256sum $(XSIM_RTL) | cut -d ' ' -f 1 | grep -q -v -x -F -f <(cut -d ' ' -f 1 $(BUILD)/$$level/synth.inputs); then \
	    echo "reset-x: the netlist of $$level is older than the RTL, run make LEVEL=$$level synth" >&2; exit 1; fi; \
	done
	@rm -rf $(XSIM_LVT_DIR)
	@mkdir -p $(XSIM_LVT_DIR)
	@for group in $(XSIM_CELL_GROUPS); do \
	  for file in $(XSIM_CELL_DIR)/asap7sc7p5t_$${group}_RVT_TT_*.v; do \
	    name=$$(basename $$file); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(XSIM_LVT_DIR)/$${name/_RVT_/_LVT_}; \
	  done; \
	done
	$(call reset_x_run,netlist,$(foreach group,$(XSIM_CELL_GROUPS),$(wildcard $(XSIM_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
	  $(foreach group,$(XSIM_CELL_GROUPS),$(XSIM_LVT_DIR)/asap7sc7p5t_$(group)_LVT_TT_*.v) \
	  $(ROOT)/rtl/rbs_pkg.sv $(XSIM_MACRO_MODELS) $(XSIM_NETLISTS) $(XSIM_BENCH),$(SIM_NETLIST_OPTIONS))
