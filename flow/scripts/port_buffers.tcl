# Port buffers

# Timing repair removes buffers that it finds useless, a port buffer among them,
# and the port buffering of the floorplan skips inputs held by case analysis. So
# every input port that drives logic gets a buffer beside its pin, and the port's
# own net is kept, which leaves later repairs free to size the buffer but not to
# remove it. A control that is constant in every mode, such as scan_mode, is seen
# by no repair but the slew repair of the test controls after the clock tree, so
# each port of PORT_TREE_PORTS gets a buffer of the stronger PORT_TREE_CELL and
# one more for each group of sinks within PORT_TREE_REACH um of each other, ahead
# of that repair (::port_buffer_pass trees). The other ports get theirs after it
# (::port_buffer_pass ports), the test controls aside, whose trees it builds.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$port_buffer_master eq "NULL"} {
  error "ports: no cell $::env(PORT_BUFFER_CELL)"
}
# A tree's port buffer drives wires across the whole partition.
set port_tree_master [[ord::get_db] findMaster $::env(PORT_TREE_CELL)]
set clock_ports $::env(CLOCK_PORTS)
set tree_ports [expr {[info exists ::env(PORT_TREE_PORTS)] ? $::env(PORT_TREE_PORTS) : {}}]
set reach [expr {round($::env(PORT_TREE_REACH) * $units)}]

proc port_buffer_is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [regexp {^BUF} [$master getName]]}]
}

# Move the sinks onto a new net behind a new buffer at (x, y).
proc port_buffer_insert {block master name net sinks x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  # a kept net or cell, such as a scan_en tree, is released for the move only
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach sink $sinks {
    set inst [$sink getInst]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $sink disconnect
    $sink connect $out
    $inst setDoNotTouch $kept_inst
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $net setDoNotTouch $kept_net
  $out setDoNotTouch $kept_net
  $buffer setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_buffer_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added 0
set grouped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  # Bus bits are named with underscores, since brackets in a cell name do not
  # survive the extracted wires' name map.
  set label [string map {[ _ ] {}} $name]
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sinks {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {![port_buffer_is_buffer $iterm]} {
        set direct 1
      }
    }
  }
  set tree [expr {[lsearch -exact $tree_ports $name] >= 0}]

  # The trees go in before the test controls' slew repair, the other ports after.
  if {$::port_buffer_pass eq "trees" ? !$tree : ($tree || $name in $::env(SCAN_CONTROL_PORTS))} {
    continue
  }
  if {!$direct && !$tree} {
    # already buffered: keep the buffer from being removed
    $net setDoNotTouch 1
    continue
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # a local buffer for each group of sinks, for the ports that get a tree
  if {$tree} {
    set groups {}
    foreach sink $sinks {
      lassign [port_buffer_point $sink] x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($gx - $x) + abs($gy - $y) <= $reach} {
          lappend members $sink
          set n [llength $members]
          set gx [expr {($gx * ($n - 1) + $x) / $n}]
          set gy [expr {($gy * ($n - 1) + $y) / $n}]
          lset groups $i [list $gx $gy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $sink]]
      }
    }
    set index 0
    set sinks {}
    foreach group $groups {
      lassign $group gx gy members
      set buffer [port_buffer_insert $block $port_buffer_master "port_tree_${label}_$index" $net $members $gx $gy]
      lappend sinks [$buffer findITerm A]
      puts [format "ports: %s group %d, %d sinks around (%.1f, %.1f)" $name $index [llength $members] \
        [expr {$gx / double($units)}] [expr {$gy / double($units)}]]
      incr index
      incr grouped
    }
  }

  # the buffer beside the pin
  set pin_box [$bterm getBBox]
  set master [expr {$tree ? $port_tree_master : $port_buffer_master}]
  set buffer [port_buffer_insert $block $master "port_buffer_$label" $net $sinks \
    [$pin_box xMin] [$pin_box yMin]]
  $net setDoNotTouch 1
  incr added
}
puts "ports: $added port buffers and $grouped local buffers added, pass $::port_buffer_pass"

detailed_placement
