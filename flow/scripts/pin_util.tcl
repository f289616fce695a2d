# Pin placement helpers

# The flow may source the pin script inside a procedure, so the sizes are global.
set ::micron [[ord::get_db_block] getDbUnitsPerMicron]
set ::die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $::micron}]
set ::die_height [expr {double([[[ord::get_db_block] getDieArea] dy]) / $::micron}]

# Return the port bits that match the patterns, buses in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along one edge, from one offset to the other, in list order.
proc place_ports {ports edge layer from to} {
  if {[llength $ports] == 0} {
    error "No ports to place on the $edge edge between $from and $to um."
  }
  set step [expr {double($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set offset [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list $::die_width $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $ports] on the $edge edge from $from to $to um"
}

# Stop if a port was left out of every group.
proc check_all_ports_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no place: [lrange $missing 0 9]"
  }
}
