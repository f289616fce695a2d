# Whitespace along SRAM pin edges

# Two SRAMs whose pin edges face each other share one channel. Fixed cells under a
# density limit fail the legality check, so each channel is cut around its taps and
# end caps.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(SRAM_CHANNEL_WIDTH) * $micron)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# find the macros and the fixed cells
set macros {}
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isFixed]} {
    lappend fixed [$inst getBBox]
  }
}

# find the channel of each pin edge
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set left [expr {[$box xMax] + $halo}]
    set right [expr {min([$box xMax] + $depth, [$core xMax])}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMin] >= [$box xMax] && [$other_box xMin] - $halo < $right} {
        set right [expr {[$other_box xMin] - $halo}]
      }
    }
  } else {
    set left [expr {max([$box xMin] - $depth, [$core xMin])}]
    set right [expr {[$box xMin] - $halo}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMax] <= [$box xMin] && [$other_box xMax] + $halo > $left} {
        set left [expr {[$other_box xMax] + $halo}]
      }
    }
  }
  set channel [list $left [$box yMin] $right [$box yMax]]
  if {$right > $left && $channel ni $channels} {
    lappend channels $channel
  }
}

# limit the density between the fixed cells
set pieces 0
foreach channel $channels {
  lassign $channel left bottom right top
  set cuts {}
  foreach cell $fixed {
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend cuts [list [expr {[$cell xMin] - $site}] [expr {[$cell xMax] + $site}]]
    }
  }
  set start $left
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    if {$cut_left - $start >= $micron} {
      create_blockage -region [list [expr {double($start) / $micron}] [expr {double($bottom) / $micron}] \
        [expr {double($cut_left) / $micron}] [expr {double($top) / $micron}]] \
        -max_density $::env(SRAM_CHANNEL_DENSITY)
      incr pieces
    }
    set start [expr {max($start, $cut_right)}]
  }
  if {$right - $start >= $micron} {
    create_blockage -region [list [expr {double($start) / $micron}] [expr {double($bottom) / $micron}] \
      [expr {double($right) / $micron}] [expr {double($top) / $micron}]] \
      -max_density $::env(SRAM_CHANNEL_DENSITY)
    incr pieces
  }
}
puts "macros: [llength $channels] pin channels limited to $::env(SRAM_CHANNEL_DENSITY)% of cells, in $pieces pieces"
