# Top level

export DESIGN_NAME = rbs_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACROS =
export CLOCK_PORTS = core_clk step_clk

# The partitions are hardened apart, so synthesis of the top keeps them as boxes.
export SYNTH_BLACKBOXES = rbs_slice rbs_pack

# routing
export MAX_ROUTING_LAYER = M7
