# Clock tree preparation of the top

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/rbs_top/scan_partitions.tcl

# Estimate the clock wires on the layer of the tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The top has no SRAMs of its own to hang on the tree.
set ::sram_clock_pins {}

source $::env(FLOW_DIR)/rbs_top/clock_trunk.tcl
