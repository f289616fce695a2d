# Timing repair on the routed design

# tighten the data transition limit
# The router repairs slew only where a limit is broken, so the limit is lowered in
# this session to the flow's slew target.
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]

# free the hold cells of a level that names them
# The stock route stage keeps its cell list, so a level whose clock tree stage
# freed the hold buffer cells frees them here too.
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}

# repair hold, slew and setup on extracted wires
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RC_RULES)]
