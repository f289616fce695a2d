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
export TRUNK_BALANCE = north {u_slice0/core_clk 165} south {u_slice3/core_clk 165} pack {u_pack/core_clk 232}
# With a gate for each 32 bits, the first pass-through stage's registers sit little behind
# their gates, so gates that kept their own arrival would move the stage's 1,026 registers,
# and with them the mean that every port budget counts from, by over 100 ps. Every group
# is therefore delayed to the latest.
export TRUNK_EARLY_GROUPS =

# repair from the clock tree on
# Hold is repaired with 5 ps over the 10 ps uncertainty, the released grade's 15 ps in all.
export HOLD_SLACK_MARGIN = 5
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

# The scan_en tree is built anew once the clock tree is complete.
export POST_CTS_TCL = $(FLOW_DIR)/rbs_top_c0/post_cts.tcl
GRADE_INPUTS += $(FLOW_DIR)/rbs_top_c0/post_cts.tcl
