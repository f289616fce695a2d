# Channel repeaters

set block [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]

# find the channels
# Channel 0 is the north channel, and channel k lies south of strip k - 1.
set die [$block getDieArea]
set ::channels {}
set top [$die yMax]
foreach name $::env(STRIP_ORDER) {
  set strip [$block findInst $name]
  if {$strip eq "NULL"} {
    error "No strip named $name."
  }
  set box [$strip getBBox]
  lappend ::channels [list [$box yMax] $top]
  set top [$box yMin]
}
lappend ::channels [list [$die yMin] $top]

# Return the channel that holds a point, or the one nearest to it inside a strip.
proc channel_of {y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach channel $::channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} {
      return $index
    }
    set distance [expr {min(abs($y - $bottom), abs($y - $top))}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_net {net} {
  return [expr {[$net getSigType] in {CLOCK POWER GROUND} || [$net getName] in $::clock_nets}]
}

# Return the placed ends (ports and partition pins) of a net.
proc placed_ends {net} {
  set points {}
  foreach bterm [$net getBTerms] {
    lappend points [box_centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend points [box_centre [$iterm getBBox]]
    }
  }
  return $points
}

proc region_box {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return {}
  }
  return [lindex [[$group getRegion] getBoundaries] 0]
}

# Estimate where placement will put a cell, from its nearest ports and partition pins, or
# else from its nearest cells in regions, found through at most four levels of small nets.
# The estimate takes the channel that holds most of these, and a cell of a region stays in it.
proc cell_location {inst} {
  set name [$inst getName]
  if {[dict exists $::locations $name]} {
    return [dict get $::locations $name]
  }
  set points {}
  set seen [dict create $name 1]
  set grouped {}
  set front [list $inst]
  for {set level 0} {$level < 4 && [llength $points] == 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_clock_net $net] || [$net getITermCount] > 16} {
          continue
        }
        lappend points {*}[placed_ends $net]
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $seen [$other_inst getName]] || [[$other_inst getMaster] isBlock]} {
            continue
          }
          dict set seen [$other_inst getName] 1
          lappend next $other_inst
          set box [region_box $other_inst]
          if {[llength $box]} {
            lappend grouped [list $level {*}[box_centre $box]]
          }
        }
      }
    }
    set front $next
  }
  if {[llength $points] == 0 && [llength $grouped] > 0} {
    set nearest [lindex $grouped 0 0]
    foreach item $grouped {
      if {[lindex $item 0] == $nearest} {
        lappend points [lrange $item 1 2]
      }
    }
  }
  set location {}
  if {[llength $points] > 0} {
    set votes [dict create]
    foreach point $points {
      dict lappend votes [channel_of [lindex $point 1]] $point
    }
    set chosen {}
    dict for {channel members} $votes {
      if {[llength $members] > [llength $chosen]} {
        set chosen $members
      }
    }
    set x 0
    foreach point $chosen {
      set x [expr {$x + [lindex $point 0]}]
    }
    lassign [lindex $::channels [channel_of [lindex $chosen 0 1]]] bottom top
    set location [list [expr {$x / [llength $chosen]}] [expr {($bottom + $top) / 2}]]
  }
  set box [region_box $inst]
  if {[llength $box]} {
    lassign [box_centre $box] centre_x centre_y
    set x [expr {[llength $location] ? [lindex $location 0] : $centre_x}]
    set location [list [expr {min(max($x, [$box xMin]), [$box xMax])}] $centre_y]
  }
  dict set ::locations $name $location
  return $location
}

proc terminal_location {term} {
  if {[string match *dbBTerm* $term]} {
    return [box_centre [$term getBBox]]
  }
  if {[[[$term getInst] getMaster] isBlock]} {
    return [box_centre [$term getBBox]]
  }
  return [cell_location [$term getInst]]
}

proc sta_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# find the clock nets
set ::clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend ::clock_nets [[$bterm getNet] getName]
    }
  }
}

# find the buffers
set ::buffers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_L$} [$master getName] -> strength]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$master getName]]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend ::buffers [list [$master getWidth] $strength $master]
    }
  }
}
set ::buffers [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $::buffers]] {lindex $item 2}]

# find the long nets
# A net is repeated when its driver and its farthest load are two or more channels apart.
# Nets that the constraints do not time, such as the scan enable, are left to repair.
set ::locations [dict create]
set plans {}
foreach net [$block getNets] {
  if {[is_clock_net $net] || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set source [terminal_location $driver]
  if {[llength $source] == 0} {
    continue
  }
  set source_channel [channel_of [lindex $source 1]]
  set loads [dict create]
  set reach 0
  set terms [concat [$net getITerms] [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
  foreach term $terms {
    if {$term eq $driver || ([string match *dbITerm* $term] && ![$term isInputSignal])} {
      continue
    }
    set location [terminal_location $term]
    if {[llength $location] == 0} {
      continue
    }
    set channel [channel_of [lindex $location 1]]
    dict lappend loads $channel [list $term {*}$location]
    set reach [expr {max($reach, abs($channel - $source_channel))}]
  }
  if {$reach < 2} {
    continue
  }
  if {[get_property [sta::find_pin [sta_name $driver]] slack_max] eq "INF" &&
      ![string match *dbBTerm* $driver]} {
    continue
  }
  if {[string match *dbBTerm* $driver] && [get_property [get_ports [$driver getName]] slack_max] eq "INF"} {
    continue
  }
  lappend plans [list $net $driver $source $source_channel $loads]
}
puts "repeaters: [llength $plans] nets reach across two or more channels"

# find the rows of each channel
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $::micron)}]
set ::channel_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set channel [channel_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend ::channel_rows $channel $row
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_origin [[lindex [$block getRows] 0] getBBox]
array set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $::site_width} {
      set ::taken([$box yMin],[expr {$x / $::site_width}]) 1
    }
  }
}

# Put a repeater on the free sites nearest to a point of its channel and fix it there.
proc place_repeater {inst channel x} {
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  lassign [lindex $::channels $channel] bottom top
  set y [expr {($bottom + $top) / 2}]
  set best {}
  set best_cost Inf
  foreach row [lsort -command [list compare_rows $y] [dict get $::channel_rows $channel]] {
    set box [$row getBBox]
    set row_cost [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$row_cost >= $best_cost} {
      break
    }
    set first [expr {[$box xMin] / $::site_width}]
    set last [expr {[$box xMax] / $::site_width - $width}]
    set start [expr {min(max(round(double($x) / $::site_width - $width / 2.0), $first), $last)}]
    for {set step 0} {$step < 400} {incr step} {
      set site [expr {$start + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      if {$site < $first || $site > $last} {
        continue
      }
      set free 1
      for {set i 0} {$i < $width} {incr i} {
        if {[info exists ::taken([$box yMin],[expr {$site + $i}])]} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {$row_cost + abs($site * $::site_width - $start * $::site_width)}]
        if {$cost < $best_cost} {
          set best [list $row $site]
          set best_cost $cost
        }
        break
      }
    }
  }
  if {[llength $best] == 0} {
    error "No room for [$inst getName] in channel $channel near x [expr {$x / $::micron}] um."
  }
  lassign $best row site
  set box [$row getBBox]
  for {set i 0} {$i < $width} {incr i} {
    set ::taken([$box yMin],[expr {$site + $i}]) 1
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$site * $::site_width}] [$box yMin]
  $inst setPlacementStatus FIRM
}

proc compare_rows {y a b} {
  set distance_a [expr {abs(([[$a getBBox] yMin] + [[$a getBBox] yMax]) / 2 - $y)}]
  set distance_b [expr {abs(([[$b getBBox] yMin] + [[$b getBBox] yMax]) / 2 - $y)}]
  return [expr {$distance_a < $distance_b ? -1 : ($distance_a > $distance_b)}]
}

proc move_load {term net} {
  $term disconnect
  $term connect $net
}

# build the chains
# Each chain steps one channel at a time along the straight line from the driver to the
# centre of its farthest loads, and the loads of every channel on the way join the repeater
# there. A channel with more than 16 loads of the net gets a repeater of its own, whose net
# repair then turns into a tree beside the loads.
set fanout_limit 16
set repeaters {}
set late_loads {}
set tree_nets {}
set count 0
foreach plan $plans {
  lassign $plan net driver source source_channel loads
  lassign $source source_x source_y
  foreach direction {-1 1} {
    set far $source_channel
    dict for {channel items} $loads {
      if {($channel - $source_channel) * $direction > ($far - $source_channel) * $direction} {
        set far $channel
      }
    }
    if {abs($far - $source_channel) < 2} {
      continue
    }
    set far_x 0
    foreach item [dict get $loads $far] {
      set far_x [expr {$far_x + [lindex $item 1]}]
    }
    set far_x [expr {$far_x / [llength [dict get $loads $far]]}]
    lassign [lindex $::channels $far] bottom top
    set far_y [expr {($bottom + $top) / 2}]

    set upstream $net
    for {set channel [expr {$source_channel + $direction}]} {$channel != $far + $direction} {incr channel $direction} {
      set items [expr {[dict exists $loads $channel] ? [dict get $loads $channel] : {}}]
      if {$channel == $far && [llength $items] <= $fanout_limit} {
        foreach item $items {
          move_load [lindex $item 0] $upstream
          lappend late_loads $item
        }
        break
      }
      lassign [lindex $::channels $channel] bottom top
      set y [expr {($bottom + $top) / 2}]
      set x [expr {round($source_x + ($far_x - $source_x) * double($y - $source_y) / ($far_y - $source_y))}]
      if {$channel == $far} {
        set x [expr {round($far_x)}]
      }
      set name "channel_repeater_$count"
      set inst [odb::dbInst_create $block [lindex $::buffers 0] $name]
      set output [odb::dbNet_create $block "${name}_out"]
      [$inst findITerm A] connect $upstream
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend repeaters [list $inst $channel $x]
      foreach item $items {
        move_load [lindex $item 0] $output
        lappend late_loads $item
      }
      if {[llength $items] > $fanout_limit} {
        lappend tree_nets [$output getName]
      }
      set upstream $output
      incr count
    }
  }
}
puts "repeaters: $count repeaters inserted"

# size the repeaters
# Each repeater takes the smallest buffer that keeps the slew at its loads, ports
# included, within 60% of the limit, which leaves room for wires that leave the
# straight line. At 75% a routed chain, which no later repair may change, ended at
# 116 ps on a port, and revision B1 allows 85 ps. The cells among the loads stand at
# their estimated places while the repeaters are sized.
set unplaced {}
foreach item $late_loads {
  lassign $item term x y
  if {[string match *dbITerm* $term] && ![[$term getInst] isPlaced]} {
    set inst [$term getInst]
    if {$inst ni $unplaced} {
      lappend unplaced $inst
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
    }
  }
}
set slew_target [expr {0.6 * [sta::max_slew_check_limit]}]
set sizes [dict create]
foreach item $repeaters {
  dict set sizes [[lindex $item 0] getName] 0
}
for {set round 0} {$round < [llength $::buffers]} {incr round} {
  estimate_parasitics -placement
  set upsized 0
  foreach item $repeaters {
    set inst [lindex $item 0]
    set worst 0
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} {
        set slew [get_property [sta::find_pin [sta_name $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    foreach bterm [$output getBTerms] {
      set slew [get_property [sta::find_pin [$bterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    set size [dict get $sizes [$inst getName]]
    if {$worst > $slew_target && $size < [llength $::buffers] - 1} {
      incr size
      dict set sizes [$inst getName] $size
      $inst swapMaster [lindex $::buffers $size]
      incr upsized
    }
  }
  if {$upsized == 0} {
    break
  }
}
set used [dict create]
foreach item $repeaters {
  dict incr used [[[lindex $item 0] getMaster] getName]
}
dict for {master number} $used {
  puts "repeaters: $number $master"
}

# fix the repeaters
foreach item $repeaters {
  lassign $item inst channel x
  place_repeater $inst $channel $x
  $inst setDoNotTouch 1
}
foreach inst $unplaced {
  $inst setPlacementStatus NONE
}
foreach item $repeaters {
  set output [[[lindex $item 0] findITerm Y] getNet]
  if {[$output getName] ni $tree_nets} {
    $output setDoNotTouch 1
  }
}
puts "repeaters: [llength $tree_nets] repeaters drive a fanout tree"

# The grid was connected before the repeaters existed, so their supply pins join it now.
global_connect
