# Top level, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_top/config.mk
include $(FLOW_DIR)/c0.mk

# partition views
# The partitions are those of C0, unless the build names another grade.
PARTITION_GRADE ?= c0
C0_PARTITION_FOLDER = $(PARTITION_BUILD)/$(1)$(if $(PARTITION_GRADE),_$(PARTITION_GRADE))
export PARTITION_LEFS = $(foreach partition,rbs_slice rbs_pack,$(call C0_PARTITION_FOLDER,$(partition))/views/$(partition).lef)
export PARTITION_LIBS = $(foreach partition,rbs_slice rbs_pack,$(call C0_PARTITION_FOLDER,$(partition))/views/$(partition)_SS.lib)
export ADDITIONAL_GDS = $(foreach partition,rbs_slice rbs_pack,$(call C0_PARTITION_FOLDER,$(partition))/final.gds)

# clock tree
# The top's registers and each partition branch are delayed to the latest of them,
# each branch measured at one partition pin plus the partition's mean insertion delay
# at SS from the layout check of its C0 layout.
export TRUNK_BALANCE = north {u_slice0/core_clk 165} south {u_slice3/core_clk 165} pack {u_pack/core_clk 242}
# With a gate for each 32 bits, the first pass-through stage's registers sit little behind
# their gates, so gates that kept their own arrival would move the stage's 1,026 registers,
# and with them the mean that every port budget counts from, by over 100 ps. Every group
# is therefore delayed to the latest.
export TRUNK_EARLY_GROUPS =

# repair from the clock tree on
# Hold is repaired with 5 ps over the 10 ps uncertainty, the released grade's 15 ps in all.
export HOLD_SLACK_MARGIN = 5
# The routed repair aims at 20 ps of setup on the router's own extraction, which read
# the tenth top 17.5 ps better in setup than the sign-off command did (run 21).
export ROUTED_SETUP_MARGIN = 20
# It read the port paths of the pass-through some 8 ps better in hold at FF: +2.7 ps
# against -5.3 ps on the tenth top (run 21), +6.0 ps against -1.3 ps on the thirteenth
# (run 22). A hold margin of 12 ps at every endpoint put 2,899 hold buffers into the
# thirteenth top's routed repair, 10.72% of its cell area against 10%, so the other
# endpoints keep the 5 ps of HOLD_SLACK_MARGIN and the paths from the input ports get
# 10 ps more (post_route_c0.tcl).
# The fourteenth top, with the pass-through's and the configuration port's inputs alone,
# missed hold by 0.3 ps at FF on lane inputs into slice 2 (run 22), so every input timed
# against the core clock gets the margin.
export ROUTED_PORT_HOLD_PORTS = host_in_valid host_in_data[*] host_out_ready cfg_in_valid cfg_in_data[*] cfg_out_ready \
  lane_valid[*] lane_data[*] trace_ready scan_in[*]
export ROUTED_PORT_HOLD_CLOCK = core_clk
export ROUTED_PORT_HOLD_MARGIN = 10
# The routed repair ends with rounds on OpenROAD's extraction and timing, as the
# sign-off's (post_route.tcl, signoff_slew.tcl): the drivers of pins over 76 ps are
# sized up, and channel repeaters' nets among them route again with three times M7's
# spacing. On the sixteenth top's final layout (run 22) those rounds read 93.7 ps and
# 95.8 ps at the two worst pins, where the sign-off command read 100.2 ps and 98.6 ps,
# up to 1.07 times more: 76 ps there is 81 ps in the sign-off.
export LEVEL_POST_ROUTE_TCL = $(FLOW_DIR)/rbs_top_c0/post_route.tcl
export TOP_SLEW_SCRIPT = $(FLOW_DIR)/rbs_top_c0/signoff_slew.tcl
export SIGNOFF_SLEW_TARGET = 76
export SIGNOFF_SLEW_ROUNDS = 3
export HOP_SPACING = M7 *3
# Ahead of those rounds, a leaf of the register tree whose latest register is clocked
# over 37 ps after the top's earliest register moves to an early enough tree net within
# 15 um (post_route.tcl): 4 ps inside the layout check's 41 ps, for the fill and the
# rounds that follow, and 3 ps for the load that the leaf adds to that net. A partition
# whose outputs are short of 5 ps of setup there gets its branch's delay cells in SLVT,
# one at a time: flat timing read the seventeenth top's pack output 2.3 ps better than
# the router's timing did (-3.2 ps against -5.5 ps, run 22).
export ROUTED_CLOCK_SKEW = 37
export ROUTED_CLOCK_REACH = 15
export ROUTED_CLOCK_LOAD_MARGIN = 3
export ROUTED_PORT_SETUP_MARGIN = 5
GRADE_INPUTS += $(addprefix $(FLOW_DIR)/rbs_top_c0/,post_route.tcl signoff_slew.tcl)
# The test control trees aim at 34 ps. At the released 27 ps the third C0 top stood 513
# scan_en buffers in the west corner beside slices 0 and 1, against 206 in A0, where its
# global route failed.
export SCAN_CONTROL_SLEW_MARGIN = 60

# power grid
export PDN_TCL = $(FLOW_DIR)/rbs_top_c0/pdn.tcl

# floorplan
export POST_TAPCELL_TCL = $(FLOW_DIR)/rbs_top_c0/channel_regions.tcl

# region buffers
# Repair buffers whose loads all stand in the configuration port's region join it
# before each legalization, in the clock tree and global route steps.
export REGION_BUFFER_REGIONS = configuration
export PRE_CTS_TCL = $(FLOW_DIR)/rbs_top_c0/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rbs_top_c0/pre_global_route.tcl
GRADE_INPUTS += $(addprefix $(FLOW_DIR)/rbs_top_c0/,region_buffers.tcl pre_cts.tcl pre_global_route.tcl)

# The test control trees are built anew once the clock tree is complete, and an input
# port's buffer that stands over this far from its pin moves to it.
export PORT_BUFFER_REACH = 30
export POST_CTS_TCL = $(FLOW_DIR)/rbs_top_c0/post_cts.tcl
GRADE_INPUTS += $(FLOW_DIR)/rbs_top_c0/post_cts.tcl

# Clock nets with a load over 55 ps after detailed routing route again (post_route_c0.tcl),
# 5 ps inside the layout check's 60 ps.
export ROUTED_CLOCK_SLEW = 55
