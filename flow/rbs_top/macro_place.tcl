# Top strips

source $::env(FLOW_DIR)/scripts/macro_util.tcl

proc partition_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "No hardened partition named $name."
  }
  return $inst
}

# The pin script places the strips first and locks them, so a later pass only reports them.
set locked 0
foreach name $::env(STRIP_ORDER) {
  if {[[partition_instance $name] getPlacementStatus] eq "LOCKED"} {
    incr locked
  }
}
if {$locked == [llength $::env(STRIP_ORDER)]} {
  puts "macros: [llength $::env(STRIP_ORDER)] strips placed with the pins"
  return
}

# Each strip is moved onto the pin tracks. It is asked for one track less than the
# full channel, so that the move never widens a channel past its limit.
set channel $::env(STRIP_CHANNEL)
set track 0.048
set x $::env(SIDE_CHANNEL)
set y [expr {$channel - $track}]

# place the strips from the south
foreach name [lreverse $::env(STRIP_ORDER)] {
  set inst [partition_instance $name]
  set orientation [expr {$name in $::env(MIRRORED_STRIPS) ? "MX" : "R0"}]
  lassign [place_fixed $inst $x $y $orientation] left bottom right top
  puts [format "macros: %s (%s) from x %.3f, y %.3f to x %.3f, y %.3f um" $name $orientation $left $bottom $right $top]
  set y [expr {$top + $channel - $track}]
}

# check the north channel
set die_top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $::micron}]
set north [expr {$die_top - $top}]
if {$north > $channel} {
  error [format "The north channel is %.3f um, more than %.1f um." $north $channel]
}
puts [format "macros: north channel %.3f um" $north]
