# Router settings of speed grade C0

# The C0 pack and top repair their routed timing with the test control trees released
# and to a setup margin of their own (post_route_c0.tcl, ROUTED_SETUP_MARGIN in each
# level's settings).
ifneq ($(filter rbs_pack rbs_top,$(LEVEL)),)
ROUTED_REPAIR_VARS = POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)post_route_c0.tcl)
GRADE_INPUTS += $(abspath $(TOOLS_DIR)c0.mk $(TOOLS_DIR)post_route_c0.tcl)
endif

# The C0 pack and top route their clock nets first, each within a greatest length
# (pre_route_c0.tcl), after the level's own hook before global routing, if it has one.
ifneq ($(filter rbs_pack rbs_top,$(LEVEL)),)
ROUTED_REPAIR_VARS += PRE_GLOBAL_ROUTE_TCL=$(abspath $(TOOLS_DIR)pre_route_c0.tcl) \
  LEVEL_PRE_GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL)
GRADE_INPUTS += $(abspath $(TOOLS_DIR)pre_route_c0.tcl)
endif
