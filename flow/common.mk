# Flow settings shared by every level

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# libraries
# Every stage works at the slow corner. LVT comes first, so flops, taps and ties are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
LIBERTY_GROUPS = AO INVBUF OA SIMPLE
CELL_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),\
  $(wildcard $(foreach group,$(LIBERTY_GROUPS),$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# macro views of the level
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fakeram.*

# Keep out the platform's list, and the x4 flops with a Q output, which have no scan twin.
# The platform overwrites this list, so the build passes it on the command line.
# The full adder's sum output is weak at SS, and synthesis maps XOR trees onto it, so it is kept out.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1_ASAP7*

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/pin_channels.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
# pins on the west and east edges, then on the north and south edges
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# views for the project's own checks
CELL_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef)
