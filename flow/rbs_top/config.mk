# Top level

export DESIGN_NAME = rbs_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACROS =
export CLOCK_PORTS = core_clk step_clk

# The partitions are hardened apart, so synthesis of the top keeps them as boxes.
export SYNTH_BLACKBOXES = rbs_slice rbs_pack

# partition views
# Each partition is placed here from its abstract and its slow timing view.
PARTITION_BUILD = $(abspath $(FLOW_DIR)/../build)
export PARTITION_LEFS = $(foreach partition,rbs_slice rbs_pack,$(PARTITION_BUILD)/$(partition)/views/$(partition).lef)
export PARTITION_LIBS = $(foreach partition,rbs_slice rbs_pack,$(PARTITION_BUILD)/$(partition)/views/$(partition)_SS.lib)
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_LIBS)
export ADDITIONAL_GDS = $(foreach partition,rbs_slice rbs_pack,$(PARTITION_BUILD)/$(partition)/final.gds)

# outline
# The die is the partition strips with channels beside and between them. Each strip
# is moved onto the pin tracks, which can take up to one track from a channel, so the
# die is 0.3 um shorter than the strips and six full channels.
export SIDE_CHANNEL = 8
export STRIP_CHANNEL = 12
partition_outline = $(wordlist 3,4,$(shell grep '^export DIE_AREA' $(FLOW_DIR)/$(1)/config.mk | cut -d= -f2))
SLICE_OUTLINE := $(call partition_outline,rbs_slice)
PACK_OUTLINE := $(call partition_outline,rbs_pack)
DIE_SIZE := $(shell echo $(SLICE_OUTLINE) $(PACK_OUTLINE) $(SIDE_CHANNEL) $(STRIP_CHANNEL) | \
  awk '{ printf "%.2f %.2f", $$1 + 2 * $$5, 4 * $$2 + $$4 + 6 * $$6 - 0.3 }')
export DIE_AREA := 0 0 $(DIE_SIZE)
export CORE_AREA := $(shell echo $(DIE_SIZE) | awk '{ printf "0.54 0.54 %.2f %.2f", $$1 - 0.54, $$2 - 0.54 }')

# strips, north to south, with the slices south of the pack mirrored about the x axis
export STRIP_ORDER = u_slice0 u_slice1 u_pack u_slice2 u_slice3
export MIRRORED_STRIPS = u_slice2 u_slice3

# Rows stop 1 um short of every strip, which keeps the top's cells off the partition pins.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# floorplan
# The partition pins are not SRAM pin edges, so no channel gets a density limit. The
# pass-through stages, the configuration port and the reset entry get regions in the
# north and south channels instead.
export POST_TAPCELL_TCL = $(FLOW_DIR)/rbs_top/channel_regions.tcl
export PASS_THROUGH_IN_CELLS = u_host_pipe.u_stage1.* north_rst*
export PASS_THROUGH_OUT_CELLS = u_host_pipe.u_stage2.* south_rst*
export CONFIGURATION_CELLS = u_cfg_port.* u_core_rst_sync.*
export CONFIGURATION_WIDTH = 60
export PDN_TCL = $(FLOW_DIR)/rbs_top/pdn.tcl
# The nets between channels get repeaters in the channels that they cross.
export POST_PDN_TCL = $(FLOW_DIR)/rbs_top/repeaters.tcl

# scan chains
# Every top chain threads the same chain of each partition, from the south
# strips to the north, before the top's own flops. The pack's last chain holds its
# step_clk flops, so a lockup latch on step_clk follows it.
export SCAN_PARTITION_ORDER = u_slice3 u_slice2 u_pack u_slice1 u_slice0
export SCAN_PARTITION_CLOCKS = u_pack/15 step_clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L

# clock tree
# The core clock trunk and its branches to the partition pins are placed by script.
# The tree builder makes only the trees of the top's own registers, below the net
# that the trunk leaves for them and below their clock gates.
export PRE_CTS_TCL = $(FLOW_DIR)/rbs_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/rbs_top/post_cts.tcl
export TRUNK_CLOCK_PORT = core_clk
export TRUNK_REGISTER_NET = top_register_clock
export TRUNK_GATE_NET = top_gate_clock
export TRUNK_BRANCHES = north {u_slice0 u_slice1} south {u_slice2 u_slice3} pack {u_pack}
# The trunk script adds the nets to build on.
export CTS_ARGS = -buf_list $(CTS_BUF_LIST)
# A BUFx12f drove 126 um of routed clock wire within 60 ps at SS, and 152 um in 73.5 ps.
export CTS_SPLIT_WIRE = 120
export CTS_CHAIN_DETOUR = 1.3
# A clock gate's first buffer stands within this reach of the gate (post_cts.tcl).
export CTS_GATE_REACH = 4
# The top's registers and each partition branch are delayed to the latest of them.
# A branch is measured at one partition pin, plus the partition's mean insertion
# delay at SS from its own layout check: 180 ps in a slice, 236 ps in the pack.
# The pack's branch leads by 25 ps. The pack budgets its trace outputs from a register
# of its own (380 ps), but the top budgets the trace ports from the register nearest
# the whole design's mean arrival, which may stand on another branch. Against such a
# register, flat timing counts the on-chip variation of both branches below the split:
# on run 27's top that was 25 ps more than against a register in the pack. The paths
# into the pack had 46.5 ps or more of setup at SS in that top's sign-off.
export TRUNK_BALANCE = north {u_slice0/core_clk 180} south {u_slice3/core_clk 180} pack {u_pack/core_clk 236 25}
# The clock gates of the first pass-through stage keep their own arrival.
export TRUNK_EARLY_GROUPS = u_host_pipe.u_stage1.*
export TRUNK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export TRUNK_DELAY_MAX = 16
export TRUNK_BALANCE_SAMPLE = 20
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export CTS_HOLD_CELLS = */HB*xp67_ASAP7_75t_*
# The pass-through inputs take most of the top's hold buffers, at no minimum input
# delay, so the top repairs hold with 10 ps over the uncertainty, which still
# leaves revision B1's extra 5 ps.
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rbs_top/pre_global_route.tcl
# The routed repair ends with rounds on the sign-off's extraction, which size up the
# drivers of pins over 100 ps, 10 ps under the limit (post_route.tcl). Aimed at B1's
# 76 ps, the rounds sized buffers of the scan_en tree in the crowded corner beside the
# configuration port, whose nets then routed longer, and left one pin at 113.6 ps
# (run 24), so B1's ECO repairs the rest.
ROUTED_REPAIR_VARS := POST_DETAIL_ROUTE_TCL=$(FLOW_DIR)/rbs_top/post_route.tcl \
  ROUTED_COMMON_TCL=$(patsubst POST_DETAIL_ROUTE_TCL=%,%,$(ROUTED_REPAIR_VARS))
# The clock nets with a load over ROUTED_CLOCK_SLEW at SS route again after detailed
# routing, and their drivers take the next size if still over (run 26). The pins are
# judged on OpenROAD's extraction of the DEF with the platform's via resistances,
# which read the clock pins of the A0 top as the sign-off's extraction did (run 27).
export ROUTED_CLOCK_SLEW = 55
export ROUTED_CLOCK_TCL = $(FLOW_DIR)/../tools/post_route_clock.tcl
export CLOCK_SLEW_SCRIPT = $(FLOW_DIR)/scripts/clock_slew_report.tcl
ROUTE_SCRIPTS = $(FLOW_DIR)/rbs_top/post_route.tcl $(FLOW_DIR)/rbs_top_c0/signoff_slew.tcl $(ROUTED_CLOCK_TCL) \
  $(CLOCK_SLEW_SCRIPT)
export TOP_SLEW_SCRIPT = $(FLOW_DIR)/rbs_top_c0/signoff_slew.tcl
export SIGNOFF_SLEW_TARGET = 100
export HOP_SPACING = M7 *3
export SIGNOFF_SLEW_ROUNDS = 3
# The test control trees span the whole die, so the top repairs them with the
# pack's wider slew margin.
export SCAN_CONTROL_SLEW_MARGIN = 75
# The channel repeaters stand up to 80 um apart, and routing lengthens a hop.
export SCAN_CONTROL_MAX_WIRE = 60
export PORT_TREE_PORTS = scan_mode
export PORT_TREE_REACH = 30
export PORT_TREE_CELL = BUFx12f_ASAP7_75t_L
CTS_SCRIPTS = $(addprefix $(FLOW_DIR)/rbs_top/,pre_cts.tcl post_cts.tcl scan_partitions.tcl clock_trunk.tcl \
  clock_balance.tcl) $(FLOW_DIR)/scripts/port_buffers.tcl

# timing views of the partitions at each layout corner
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _SS.lib,_FF.lib,$(PARTITION_LIBS))

# power grid
export PDN_TOP_LAYER = M9
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rbs_top/final_report.tcl

# placement
export PLACE_DENSITY = 0.50

# routing
export MAX_ROUTING_LAYER = M7
