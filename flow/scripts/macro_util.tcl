# Macro placement helpers

# The flow may source the macro script inside a procedure, so the sizes are global.
set ::micron [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set ::core_left [expr {double([$core xMin]) / $::micron}]
set ::core_bottom [expr {double([$core yMin]) / $::micron}]
set ::core_right [expr {double([$core xMax]) / $::micron}]
set ::core_top [expr {double([$core yMax]) / $::micron}]

# Return the macro instances whose names match the pattern, ordered by the first
# number in each name (the index of the generate loop or of the instance).
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set index 0
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::micron}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::micron}]
}

# Place a macro by its lower left corner and return its edges as placed. place_macro
# fixes it and moves it to the nearest position that puts its pins on tracks, which
# can carry it past the core edge, so it is moved back by a track where needed.
proc place_fixed {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
    set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
    if {$over_x == 0 && $over_y == 0} {
      break
    }
    $inst setPlacementStatus PLACED
    set x [expr {$x - ($over_x > 0 ? $over_x / $::micron + 0.048 : 0)}]
    set y [expr {$y - ($over_y > 0 ? $over_y / $::micron + 0.048 : 0)}]
  }
  return [list [expr {double([$box xMin]) / $::micron}] [expr {double([$box yMin]) / $::micron}] \
    [expr {double([$box xMax]) / $::micron}] [expr {double([$box yMax]) / $::micron}]]
}
