# Clock tree preparation of speed grade C0

source $::env(FLOW_DIR)/rbs_top_c0/region_buffers.tcl
source $::env(FLOW_DIR)/rbs_top/pre_cts.tcl
