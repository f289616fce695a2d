# Clock tree completion of the pack
#
# A buffer at every input port and a local tree for scan_mode, whose eight sinks,
# the lane skids' clock gates, lie along the whole partition. The shared
# completion follows, so that its repairs build the test control trees behind
# the new port buffers, and then every cell of those trees is kept.
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/cts_finish.tcl
source $::env(FLOW_DIR)/scripts/keep_control_trees.tcl
