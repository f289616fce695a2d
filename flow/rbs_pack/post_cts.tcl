# Clock tree completion of the pack
#
# A local tree for scan_mode, whose eight sinks, the lane skids' clock gates, lie
# along the whole partition, then the shared completion, whose slew repair of the
# test controls takes that tree in, then a buffer at every other input port.
set ::port_buffer_pass trees
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/cts_finish.tcl
set ::port_buffer_pass ports
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
