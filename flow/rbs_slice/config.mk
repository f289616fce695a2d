# Slice partition

export DESIGN_NAME = rbs_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACROS = fakeram_256x64
export CLOCK_PORTS = core_clk

# outline
export DIE_AREA = 0 0 194 74
export CORE_AREA = 0.54 0.54 193.46 73.46

# SRAM row
# Rows stop 1 um short of every SRAM edge. The pin channel of a pair is filled to
# at most half its area, so that the hold buffers of the SRAM inputs fit there later.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SRAM_CHANNEL_WIDTH = 10
export SRAM_CHANNEL_DENSITY = 50

# power grid
export PDN_TOP_LAYER = M6

# placement
export PLACE_DENSITY = 0.60

# routing
export MAX_ROUTING_LAYER = M6

# test control trees
# Repaired to 44 ps on estimated wires, the scan_en tree of lane 3 routed to 112.9 ps
# at SS, since one buffer of the tree serves flops from the SRAM row's west end to the
# lane's receiver. The slice takes the margin of its C0 copy, which aims at 35 ps.
export SCAN_CONTROL_SLEW_MARGIN = 68
