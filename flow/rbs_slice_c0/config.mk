# Slice partition, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_slice/config.mk
include $(FLOW_DIR)/c0.mk

# test control trees at the 44 ps of the released grade
export SCAN_CONTROL_SLEW_MARGIN = 48
