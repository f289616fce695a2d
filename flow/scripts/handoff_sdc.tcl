# Stand-alone hand-off constraints

set level $::env(DESIGN_NAME)
set corners $::env(HANDOFF_SDC_CORNERS)
set out $::env(HANDOFF_SDC_OUT)
set platform_corners {SS WC TT TC FF BC}

foreach file [concat $::env(HANDOFF_SDC_DB) $::env(HANDOFF_SDC_FILES)] {
  if {![file exists $file]} {
    error "handoff sdc: $file is missing"
  }
}

# read every corner's libraries
# The hand-off gives one file a mode, so all corners are read at once and the reference
# register is the one nearest the mean at every corner. At the top, each partition is read
# from its timing view of the corner.
define_corners {*}$corners
foreach corner $corners {
  if {![dict exists $platform_corners $corner]} {
    error "handoff sdc: no platform corner for $corner"
  }
  set libraries [concat $::env([dict get $platform_corners $corner]_NLDM_LIB_FILES) \
    [string map [list _SS.lib _$corner.lib] $::env(ADDITIONAL_LIBS)]]
  foreach library $libraries {
    if {![file exists $library]} {
      error "handoff sdc: the library $library is missing"
    }
    read_liberty -corner $corner $library
  }
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  error "handoff sdc: the libraries do not count time in ps"
}

# read the layout and its wires
# The port budgets take their reference register from the clock latencies, so the
# wires are read before the constraints.
read_db $::env(HANDOFF_SDC_DB)
foreach corner $corners {
  set spef [string map [list % $corner] $::env(HANDOFF_SDC_SPEF)]
  if {![file exists $spef]} {
    error "handoff sdc: the wires $spef are missing"
  }
  read_spef -corner $corner $spef
}

# the constraints after the tree, then the overlay of the revision
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# write them out
# The reference register of every port budget then stands as a plain -reference_pin.
set written $out.written
write_sdc -digits 4 $written

# Every port delay must count from a register, unless its clock reaches no
# edge-triggered register outside the macros, clock gates and dividers, where the
# helper gives the clock alone.
# At the top, step_clk reaches only the lockup latch of the scan chains and the pack.
set channel [open $written]
set text [read $channel]
close $channel
set delays 0
set references {}
set unreferenced {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr delays
  if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict incr references $pin
    continue
  }
  if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    error "handoff sdc: a port delay without a clock or a port: $line"
  }
  if {![dict exists $unreferenced $clock]} {
    set sinks 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
        continue
      }
      incr sinks
    }
    if {$sinks} {
      error "handoff sdc: $clock reaches $sinks registers, but a port delay has no reference pin, so the helper saw no tree: $line"
    }
    dict set unreferenced $clock {}
  }
  if {$port ni [dict get $unreferenced $clock]} {
    dict lappend unreferenced $clock $port
  }
}
if {$delays == 0 || [dict size $references] == 0} {
  error "handoff sdc: $written holds $delays port delays, and none with a reference pin"
}

# the file, with a note of where it comes from
set channel [open $out w]
puts $channel "# $level, [file tail $out]: stand-alone constraints"
puts $channel "#"
puts $channel "# Written by write_sdc from [join [lmap sdc $::env(HANDOFF_SDC_FILES) { file tail $sdc }] {, }],"
puts $channel "# read on the final layout with the hand-off's wires at [join $corners {, }] and the clock trees propagated."
puts $channel "# Times are in ps and capacitances in fF, the units of the cell libraries. Every port delay counts from"
puts $channel "# the clock arrival at the register clock pin that its -reference_pin names, the register nearest the"
puts $channel "# mean clock arrival at every corner, so the timer must read the block's wires and propagate its clocks."
puts $channel "# A delay without a reference pin counts from the clock's edge at its source."
dict for {pin count} $references {
  puts $channel "# reference pin: $pin ($count port delays)"
}
dict for {clock ports} $unreferenced {
  set note "$clock reaches no edge-triggered register outside the macros and clock gates, so the delays of [join $ports {, }] count from its source"
  puts $channel "# no reference pin: $note"
  puts "handoff sdc: $note"
}
puts $channel ""
puts -nonewline $channel $text
close $channel
file delete $written
puts "handoff sdc: [file tail $out], $delays port delays against [dict size $references] reference pins"
