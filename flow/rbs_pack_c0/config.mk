# Pack partition, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_pack/config.mk
include $(FLOW_DIR)/c0.mk

# test control trees at the 27.5 ps of the released grade
export SCAN_CONTROL_SLEW_MARGIN = 68

# global placement at the constraints' 85 ps
# With the released floorplan, whose high FIFO half faces east, global placement at
# 110 ps left the high half's write data to go round it, and routing did not converge
# (run 18, attempts 4 and 5); at 85 ps the pack routed and met timing (attempt 2).
export PRE_GLOBAL_PLACE_TCL =
