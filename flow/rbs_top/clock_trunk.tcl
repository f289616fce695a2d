# Core clock trunk

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set port_net [[$block findBTerm $::env(TRUNK_CLOCK_PORT)] getNet]
set strips $::env(STRIP_ORDER)

proc strip_box {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

proc clock_pin {strip} {
  set pin [[[ord::get_db_block] findInst $strip] findITerm $::env(TRUNK_CLOCK_PORT)]
  if {$pin eq "NULL"} {
    error "clock: $strip has no pin $::env(TRUNK_CLOCK_PORT)"
  }
  return $pin
}

# channel centres, each named by the strip to its north
set ::trunk_channel_y [dict create]
dict set ::trunk_channel_y north [expr {([[strip_box [lindex $strips 0]] yMax] + [$core yMax]) / 2}]
for {set index 0} {$index < [llength $strips] - 1} {incr index} {
  set upper [lindex $strips $index]
  set lower [lindex $strips [expr {$index + 1}]]
  dict set ::trunk_channel_y $upper [expr {([[strip_box $upper] yMin] + [[strip_box $lower] yMax]) / 2}]
}

# the east side channel
set ::trunk_side_x [expr {([[strip_box [lindex $strips 0]] xMax] + [$core xMax]) / 2}]
set centre_x [[[clock_pin [lindex $strips 0]] getBBox] xMin]

# add one clock buffer
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# take the partition pins and the registers off the port net
set registers {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  $iterm disconnect
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend registers $iterm
  }
}

# trunk from the north edge to the pack's level
# The port lies on the centre line. The trunk turns east in the north channel and
# runs down the east side channel, the only place beside the strips where buffers
# can stand, to the pack's centre, where it splits.
set pack_box [strip_box [lindex $strips 2]]
set pack_y [expr {([$pack_box yMin] + [$pack_box yMax]) / 2}]
set net [clock_buffer clock_trunk_0 $port_net $centre_x [dict get $::trunk_channel_y north]]
set net [clock_buffer clock_trunk_1 $net $::trunk_side_x [dict get $::trunk_channel_y north]]
set net [clock_buffer clock_trunk_2 $net $::trunk_side_x [dict get $::trunk_channel_y [lindex $strips 0]]]
set net [clock_buffer clock_trunk_3 $net $::trunk_side_x [dict get $::trunk_channel_y [lindex $strips 1]]]
set split [clock_buffer clock_split $net $::trunk_side_x $pack_y]

# branches
# Each branch buffer stands halfway between the pins of its two slices, so both
# legs are equally long. A leg turns at the east end of its slice's channel, where
# it is repeated, and ends in a leaf buffer beside the pin. The pack's branch has
# the same number of buffers.
proc pin_channel_y {strip} {
  set box [[clock_pin $strip] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  dict for {name y} $::trunk_channel_y {
    if {$best eq {} || abs($y - $pin_y) < abs($best - $pin_y)} {
      set best $y
    }
  }
  return $best
}

proc partition_leg {strip input} {
  set pin [clock_pin $strip]
  set box [$pin getBBox]
  set y [pin_channel_y $strip]
  set net [clock_buffer clock_turn_$strip $input $::trunk_side_x $y]
  set net [clock_buffer clock_leaf_$strip $net [$box xMin] $y]
  $pin connect $net
  puts [format "clock: %s fed from %s" $strip [$input getName]]
}

set branches [dict create]
dict for {branch members} $::env(TRUNK_BRANCHES) {
  set ys [lmap strip $members {pin_channel_y $strip}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set net [clock_buffer clock_branch_$branch $split $::trunk_side_x $y]
  foreach strip $members {
    partition_leg $strip $net
  }
}

# roots of the top's own registers
# The tree builder does not balance the trees behind clock gates against the
# rest, so the clock gates and the ungated registers get roots of their own. The
# balance script then delays the ungated root to the registers behind the gates.
set gates {}
set plain {}
foreach iterm $registers {
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    lappend gates $iterm
  } else {
    lappend plain $iterm
  }
}
set gates_net [clock_buffer clock_registers_gated $split $::trunk_side_x $pack_y]
$gates_net rename $::env(TRUNK_GATE_NET)
foreach iterm $gates {
  $iterm connect $gates_net
}
set plain_net [clock_buffer clock_registers $split $::trunk_side_x $pack_y]
$plain_net rename $::env(TRUNK_REGISTER_NET)
foreach iterm $plain {
  $iterm connect $plain_net
}
puts "clock: [llength $gates] clock gates on $::env(TRUNK_GATE_NET), [llength $plain] registers on $::env(TRUNK_REGISTER_NET)"

# give the tree builder the register nets and the nets behind the clock gates
set tree_nets [list $::env(TRUNK_GATE_NET) $::env(TRUNK_REGISTER_NET)]
foreach iterm $gates {
  set gated [[$iterm getInst] findITerm GCLK]
  if {[$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $::env(CTS_ARGS)]
puts "clock: the tree builder takes [llength $tree_nets] nets"

# a short trunk for each other clock
# These reach only a partition pin and a few registers, which the tree builder
# would leave without a tree. A buffer stands in each channel from the port's
# down to that of the first sink.
foreach port $::env(CLOCK_PORTS) {
  if {$port eq $::env(TRUNK_CLOCK_PORT)} {
    continue
  }
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set sink_box [[lindex $sinks 0] getBBox]
  set sink_y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
  set x [[$bterm getBBox] xMin]
  set index 0
  dict for {channel y} $::trunk_channel_y {
    if {$index > 0 && $y < $sink_y - 20000} {
      break
    }
    set net [clock_buffer clock_port_${port}_$index $net $x $y]
    incr index
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  puts "clock: $port buffered in $index channels down to its first sink, [llength $sinks] sinks"
}

# legalize the trunk and keep it
detailed_placement
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|split|branch|turn|leaf|registers|port)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "clock: $kept trunk buffers placed and kept"
