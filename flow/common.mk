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

# scan chains
export SCAN_CHAINS = 16
export SCAN_CHAIN_END_EXCLUDE = *first_stage*
export SCAN_OUTPUT_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_CONTROL_PORTS = scan_en scan_mode
export SCAN_CONTROL_SLEW_MARGIN = 60

# clock tree
# The slice and the pack each build their own tree from their core_clk pin. The
# stock repair after the tree is skipped, since the port budgets must first be read
# again from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export SRAM_CLOCK_PIN = clk

# repair from the clock tree on
# Hold is repaired at the slow and the fast corner, with the SRAMs' typical view in
# both. The slew margin keeps data transitions near 83 ps, within the 85 ps limit of
# the next revision.
LAYOUT_CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 12
export SLEW_MARGIN = 25

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The data transition target after routing is the 110 ps limit less the slew margin.
export ROUTED_MAX_TRANSITION = 82
export ROUTED_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
# Pins that no wire reaches, such as the unread register bus bits, exist only on the
# pin datatype. They are copied onto the drawn metal, so that the top's wires and
# the layout checks find them.
GDS_PIN_DATATYPE = 251
GDS_DRAWING_DATATYPE = 0

# views for the project's own checks
CELL_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef)
