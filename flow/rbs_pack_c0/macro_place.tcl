# Pack SRAMs of speed grade C0

source $::env(FLOW_DIR)/scripts/macro_util.tcl

proc only_macro {pattern} {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    error "Expected one SRAM matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

set fifo_low [only_macro *u_fifo_low*]
set fifo_high [only_macro *u_fifo_high*]
set map [only_macro *u_map.*]
set frame_list [only_macro *u_frame_list*]

set halo $::env(MACRO_ROWS_HALO_X)

# Each SRAM stands at the middle of the core height, which leaves a band above and
# below it for the buses that pass it and for the record and capture logic.
proc middle_y {inst} {
  return [expr {($::core_bottom + $::core_top - [macro_height $inst]) / 2.0}]
}

# Place the beat FIFO at the east end, both halves with their pins to the west and a
# pin channel between them. The compaction lanes' write data then reach both halves from
# the west, and the high half's read data go round it to the trace registers instead,
# since the read path has hundreds of ps to spare and the write path, behind the lane
# arbitration, had none at 833 ps.
set x [expr {$::core_right - $::env(TRACE_COLUMN_WIDTH) - [macro_width $fifo_high]}]
set high_left [lindex [place_fixed $fifo_high $x [middle_y $fifo_high] R0] 0]
set x [expr {$high_left - $::env(SRAM_CHANNEL_WIDTH) - [macro_width $fifo_low]}]
set low_left [lindex [place_fixed $fifo_low $x [middle_y $fifo_low] R0] 0]

# place the mapping SRAM
set x [expr {$low_left - $::env(MAP_TO_FIFO_DISTANCE) - [macro_width $map]}]
set map_left [lindex [place_fixed $map $x [middle_y $map] MY] 0]

# place the frame list
set x [expr {$::core_left + $::env(FRAME_LIST_FROM_WEST)}]
set list_left [lindex [place_fixed $frame_list $x [middle_y $frame_list] MY] 0]

puts "macros: beat FIFO from x [format %.2f $low_left] to [format %.2f [expr {$high_left + [macro_width $fifo_high]}]] um"
puts "macros: mapping SRAM at x [format %.2f $map_left], frame list at x [format %.2f $list_left] um"
