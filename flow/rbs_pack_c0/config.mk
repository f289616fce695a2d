# Pack partition, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_pack/config.mk
include $(FLOW_DIR)/c0.mk

# test control trees at the 27.5 ps of the released grade
export SCAN_CONTROL_SLEW_MARGIN = 68

# SRAMs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rbs_pack_c0/macro_place.tcl
