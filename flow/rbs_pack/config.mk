# Pack partition

export DESIGN_NAME = rbs_pack
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export CLOCK_PORTS = core_clk step_clk

# outline
export DIE_AREA = 0 0 194 95
export CORE_AREA = 0.54 0.54 193.46 94.46

# SRAMs
# Rows stop 1 um short of every SRAM edge, and the cells along a pin edge fill at
# most half the area, so that the hold buffers of the SRAM inputs fit there later.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SRAM_CHANNEL_WIDTH = 10
export SRAM_CHANNEL_DENSITY = 50
export TRACE_COLUMN_WIDTH = 12
export MAP_TO_FIFO_DISTANCE = 40
# The beat FIFO stands this far below the middle, towards the band with fewer wires.
export FIFO_SOUTH_SHIFT = 3.5
export FRAME_LIST_FROM_WEST = 22

# power grid
export PDN_TOP_LAYER = M5

# placement
export PLACE_DENSITY = 0.62

# routing
export MAX_ROUTING_LAYER = M5
# The bands above and below the beat FIFO are the most crowded gcells of the pack,
# and routing takes some nets round them, well past their spread, so the pack's
# routed repair aims at 70 ps (run 25).
export ROUTED_MAX_TRANSITION = 70

# clock tree completion, with port buffers
# The test control trees span the whole pack, and their routed wires reach the
# slew limit at the slice's margin, so the pack repairs them with a wider one.
export SCAN_CONTROL_SLEW_MARGIN = 75
# The root of the scan_mode tree drives the group buffers at the north and south
# edges, and its net routed to 221 um, 198 ps at SS at the far group (run 25), so
# the repair also cuts every net of the trees at 60 um.
export SCAN_CONTROL_REPAIR_WIRE = 60
export POST_CTS_TCL = $(FLOW_DIR)/rbs_pack/post_cts.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export PORT_TREE_PORTS = scan_mode
export PORT_TREE_REACH = 30
export PORT_TREE_CELL = BUFx12f_ASAP7_75t_L
CTS_SCRIPTS = $(FLOW_DIR)/rbs_pack/post_cts.tcl $(FLOW_DIR)/scripts/port_buffers.tcl
