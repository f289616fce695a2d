# Clock tree completion of the top

# free the port names
# An inner net that carries a port's name but not its pin, as the buffering of
# the step_done output left, reads as a short between the two in the DEF.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_inner"
    puts "ports: the inner net [$bterm getName] renamed"
  }
}

# pull detoured chains of tree buffers to their ends
# The tree builder can string buffers with one load each round a partition: on the
# A0 top of run 26, clkbuf_5_2_0 and clkbuf_6_3_0 of the register tree stood in the
# west channel, on the way from clkbuf_4_2_0 in the channel north of slice 1 to
# clkbuf_7_3__f in the channel south of it, 163 um of path for 116 um between the
# two. The net into the chain routed 184.5 um for its 96 um of span and read
# 89.8 ps at SS against the 60 ps clock limit, even routed again with a larger
# driver. A chain of tree buffers with one tree buffer load each whose path is over
# CTS_CHAIN_DETOUR times the distance from the chain's driver to its last buffer,
# where that distance is within CTS_SPLIT_WIRE, moves to its last buffer, so that
# its long wire is the net into it, which crosses the partition on M7. A chain that
# runs straight is a line of repeaters and stays.
proc sole_buffer_load {inst} {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
    return ""
  }
  return [lindex $loads 0]
}
proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc chain_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      return [[[$iterm getNet] getFirstOutput] getInst]
    }
  }
  return ""
}
set pulled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  # start only at the first buffer of a chain
  set driver [chain_driver $inst]
  if {$driver eq "" || [sole_buffer_load $inst] eq "" || [sole_buffer_load $driver] eq $inst} {
    continue
  }
  set chain [list $inst]
  set path [inst_distance $driver $inst]
  set end $inst
  while {[set next [sole_buffer_load $end]] ne ""} {
    set path [expr {$path + [inst_distance $end $next]}]
    lappend chain $next
    set end $next
  }
  set direct [inst_distance $driver $end]
  if {$direct > $::env(CTS_SPLIT_WIRE) || $path <= $::env(CTS_CHAIN_DETOUR) * $direct} {
    continue
  }
  lassign [$end getLocation] end_x end_y
  foreach member [lrange $chain 0 end-1] {
    $member setLocation $end_x $end_y
    incr pulled
  }
  puts [format "clock: chain of %s pulled to %s, %.1f um of path for %.1f um from %s" \
    [join [lmap member [lrange $chain 0 end-1] {$member getName}] {, }] [$end getName] $path $direct [$driver getName]]
}
puts "clock: $pulled tree buffers pulled to the ends of detoured chains"
detailed_placement

# split the long clock nets of the register trees
# The tree builder prices clock wires on M5, but the channels route them lower, and a
# buffer that drove two legs of 70 um into two channels reached 73.5 ps at SS. A net
# between buffers of the trees, with more than one load and more wire than a buffer
# drives within the clock slew limit, gets a buffer beside its driver for each load.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver eq "NULL" || [llength $loads] < 2} {
    continue
  }
  set inner 1
  foreach load $loads {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {!$inner} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  set wire 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set wire [expr {$wire + abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
  }
  if {$wire <= $::env(CTS_SPLIT_WIRE) * $micron} {
    continue
  }
  foreach load $loads {
    set name "clock_leg_[incr split]"
    set buffer [odb::dbInst_create $block $split_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load disconnect
    $load connect $output
    $buffer setLocation [$driver_box xMin] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts [format "clock: %s split into %d legs of %.1f um in all" [$net getName] [llength $loads] [expr {$wire / double($micron)}]]
}

detailed_placement

source $::env(FLOW_DIR)/rbs_top/clock_balance.tcl
set ::port_buffer_pass trees
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# free the hold cells
# The pass-through takes its 514 inputs at the mean clock arrival with no minimum
# delay, so each wants tens of ps of hold delay at the fast corner. The hold
# buffer cells, kept out of synthesis as weak drivers, give it in less area than
# plain buffers. The repair after routing does without them, since there it
# sized a repeater of a long wire down to one of them.
unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]

source $::env(FLOW_DIR)/scripts/cts_finish.tcl
set ::port_buffer_pass ports
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# split the long wires of the test controls
# Their trees are repaired on placement wires, and routing took one hop of the
# scan_en tree, 124 um from the west channel into channel A, to 123 ps. Every wire
# of those trees longer than the channel repeater spacing gets a buffer, with the
# case analysis lifted and every other net held, as in the first repair.
proc control_tree {block} {
  set nets {}
  set buffers {}
  foreach port $::env(SCAN_CONTROL_PORTS) {
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front] > 0} {
      set front [lassign $front net]
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $buffers]
}

set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
lassign [control_tree $block] control_nets control_buffers
foreach object [concat $control_nets $control_buffers] {
  $object setDoNotTouch 0
}
unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]

# Repair, legalize and repair again. A buffer that repair puts over a partition is
# legalized into the nearest channel, which can leave a hop of 90 um beside it.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(SCAN_CONTROL_MAX_WIRE) -slew_margin $::env(SCAN_CONTROL_SLEW_MARGIN) -verbose
  detailed_placement
}
foreach net $held {
  $net setDoNotTouch 0
}
lassign [control_tree $block] control_nets control_buffers
foreach object [concat $control_nets $control_buffers] {
  $object setDoNotTouch 1
}
puts "scan: [llength $control_buffers] buffers of $::env(SCAN_CONTROL_PORTS) after the wire length repair"

# move each clock gate's first buffer beside the gate
# The tree builder places a gate's first buffer among the gate's registers, but the
# gates are ICGx1 cells of the RTL and drive little wire: on the A0 top of run 24,
# u_cfg_port.u_out_skid.u_gate_spare drove 12 um to its buffer, 72 ps at SS
# against the 60 ps clock limit. A gate whose one load is a buffer more than
# CTS_GATE_REACH away gets it beside itself, and the buffer drives the wire.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set gate_box [$inst getBBox]
  set buffer_box [$buffer getBBox]
  set distance [expr {abs([$buffer_box xMin] - [$gate_box xMin]) + abs([$buffer_box yMin] - [$gate_box yMin])}]
  if {$distance <= $::env(CTS_GATE_REACH) * $micron} {
    continue
  }
  $buffer setLocation [$gate_box xMax] [$gate_box yMin]
  puts [format "clock: %s moved %.1f um to its gate %s" [$buffer getName] [expr {$distance / double($micron)}] [$inst getName]]
}
# restore the func constraints and legalize
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
