# Clock tree completion of the C0 pack
#
# scan_en, kept bare through placement, is released to the test control repair, the
# released pack's completion follows, and further rounds of the test control repair
# close the control nets that its one round leaves over the target.
set net [[[ord::get_db_block] findBTerm scan_en] getNet]
$net setDoNotTouch 0
source $::env(FLOW_DIR)/rbs_pack/post_cts.tcl
source $::env(FLOW_DIR)/scripts/c0_control_repair.tcl
