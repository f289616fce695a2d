# Slice partition, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_slice/config.mk
include $(FLOW_DIR)/c0.mk

# test control trees
# No repair after the clock tree sees slew on these constant nets. Repaired to 44 ps on
# estimated wires, as in the released grade, their routed slew reached 92 ps at SS, so
# the slice takes the pack's margin, which aims at 27 ps.
export SCAN_CONTROL_SLEW_MARGIN = 68
