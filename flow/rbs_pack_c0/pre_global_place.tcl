# Global placement of the C0 pack
#
# scan_en is held constant in every mode, and its tree is built after the clock tree
# by the test control repair. Placement buffered the net all the same: 1,062 buffers,
# 108 um2 of the 7,225 um2 placed in attempt 14 (run 21), on which the test control
# repair then built. The net is kept bare through placement, and the clock tree step
# releases it to that repair.
set net [[[ord::get_db_block] findBTerm scan_en] getNet]
$net setDoNotTouch 1
puts "scan: [$net getName] kept bare through placement, [llength [$net getITerms]] pins"
