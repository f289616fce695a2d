# Clock tree completion of the pack
#
# The shared completion, then a buffer at every input port and a local tree for
# scan_mode, whose eight sinks, the lane skids' clock gates, lie along the whole
# partition.
source $::env(FLOW_DIR)/scripts/cts_finish.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
