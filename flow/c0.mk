# Speed grade C0 settings shared by every level

C0_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# sources
# A module that C0 changes has a copy of the same name in rtl/c0, which takes the
# place of the released file.
RELEASED_RTL := $(sort $(wildcard $(C0_FLOW_DIR)/../rtl/*.sv))
C0_RTL := $(sort $(wildcard $(C0_FLOW_DIR)/../rtl/c0/*.sv))
C0_SOURCES := $(abspath $(filter-out $(addprefix %/,$(notdir $(C0_RTL))),$(RELEASED_RTL)) $(C0_RTL))
RTL_FILES = $(filter %/rbs_pkg.sv,$(C0_SOURCES)) $(filter-out %/rbs_pkg.sv,$(C0_SOURCES))

# libraries
# Synthesis maps to LVT and RVT as in the released grade. The layout stages may also
# swap cells on late paths to SLVT, whose cells share the LVT footprints.
export ASAP7_USE_VT = LVT RVT SLVT
C0_SYNTH_VT = LVT RVT
CELL_LIB_FILES = $(foreach vt,$(C0_SYNTH_VT),\
  $(wildcard $(foreach group,$(LIBERTY_GROUPS),$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The equivalence checker reads every Vt that the layout's repairs may use.
EQUIV_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),\
  $(wildcard $(foreach group,$(LIBERTY_GROUPS),$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(filter-out $(PARTITION_LIBS),$(ADDITIONAL_LIBS))

# repair from the placement on
# The data transition limit is 85 ps, so the slew margin aims repair at 78 ps, and the
# routed repair at 76 ps, below the limit by more than the spread between the flow's
# extraction and the sign-off's.
export SLEW_MARGIN = 8
export ROUTED_MAX_TRANSITION = 76
# Hold uncertainty is 10 ps, so a margin of 7 ps keeps A0's 17 ps in all.
export HOLD_SLACK_MARGIN = 7

# global placement
export PRE_GLOBAL_PLACE_TCL = $(C0_FLOW_DIR)/scripts/c0_global_place.tcl

# files of the grade that every stage of the build hashes with its own inputs
GRADE_INPUTS = $(C0_FLOW_DIR)/c0.mk $(C0_FLOW_DIR)/$(DESIGN_NAME)/config.mk $(PRE_GLOBAL_PLACE_TCL)
