# Slice SRAM row

source $::env(FLOW_DIR)/scripts/macro_util.tcl

set srams [macros_matching *u_sram*]
if {[llength $srams] != 8} {
  error "Expected 8 SRAMs matching *u_sram*, found [llength $srams]."
}

# SRAM k and SRAM k+4 hold the same two lanes, one for each half, so they form a
# pair and share the fill logic in one pin channel. The first of a pair is mirrored
# about the y axis, which turns its pins to the east, towards the second.
set channel $::env(SRAM_CHANNEL_WIDTH)
set back_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set width [macro_width [lindex $srams 0]]
set height [macro_height [lindex $srams 0]]
set row_width [expr {4 * (2 * $width + $channel) + 3 * $back_gap}]

# place the row flush north and east
set x [expr {$::core_right - $row_width}]
set y [expr {$::core_top - $height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set first [lindex $srams $pair]
  set second [lindex $srams [expr {$pair + 4}]]
  lassign [place_fixed $first $x $y MY] - - first_right
  lassign [place_fixed $second [expr {$first_right + $channel}] $y R0] - - second_right
  set x [expr {$second_right + $back_gap}]
}
puts "macros: SRAM row from x [format %.2f [expr {$::core_right - $row_width}]] to [format %.2f $::core_right] um"
