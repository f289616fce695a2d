# Pack partition, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_pack/config.mk
include $(FLOW_DIR)/c0.mk

# the released beat FIFO floorplan (low half unmirrored, at the middle of the core)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rbs_pack_c0/macro_place.tcl

# test control trees at the 27.5 ps of the released grade
export SCAN_CONTROL_SLEW_MARGIN = 68

# global placement at the constraints' 85 ps, with scan_en kept bare
# With the released floorplan, whose high FIFO half faces east, global placement at
# 110 ps left the high half's write data to go round it, and routing did not converge
# (run 18, attempts 4 and 5); at 85 ps the pack routed and met timing (attempt 2).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rbs_pack_c0/pre_global_place.tcl

# scan flops sized by the layout stages
# Synthesis is kept off the scan flops, which the floorplan swaps in. With them barred
# from the layout stages as well, placement's repair could size no scan flop and put a
# pair of inverters behind it instead: 6,504 INVx1 cells, 284 um2 of the 7,127 um2
# placed in attempt 16 (run 22), where the next size of scan flop costs a sixth of a
# pair. The layout stages may size them.
LAYOUT_DONT_USE_CELLS = $(filter-out SDF*,$(DONT_USE_CELLS))

# clock tree completion
# The test control trees get further rounds of repair once the tree is complete.
export POST_CTS_TCL = $(FLOW_DIR)/rbs_pack_c0/post_cts.tcl
CTS_SCRIPTS += $(FLOW_DIR)/rbs_pack_c0/post_cts.tcl $(FLOW_DIR)/scripts/c0_control_repair.tcl

# routed repair
# The test control trees are released to it (post_route_c0.tcl): kept from the clock
# tree step on, they ended with 40 pins over 85 ps in attempt 14 (run 21), and with
# none once released (attempt 17, run 22).
export ROUTED_RELEASE_CONTROLS = 1
# The router's extraction reads the pack's setup a little worse than the sign-off
# command does (+4.9 ps against +7.0 ps in attempt 14, run 21), so it aims at no margin.
export ROUTED_SETUP_MARGIN = 0

# Clock nets with a load over 55 ps after detailed routing route again (post_route_c0.tcl),
# 5 ps inside the layout check's 60 ps, and those still over it take a larger driver.
export ROUTED_CLOCK_SLEW = 55
