# Timing repair on the routed design

# tighten the data transition limit
# The router repairs slew only where a limit is broken, so the limit is lowered in
# this session to the flow's slew target.
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]

# repair hold, slew and setup on extracted wires
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RC_RULES)]
