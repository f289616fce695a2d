# Clock tree completion

set block [ord::get_db_block]

# find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# follow a clock net up through buffers to its source
proc clock_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {![string match {*BUF*} [[$inst getMaster] getName]] || $input eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# find the leaf nets of the register tree
# A leaf drives flop clock pins and goes back to the clock port through buffers
# only, so the leaves behind the clock gates are left out.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [list $net [[clock_source $net] getName] {}]
  }
  set box [$inst getBBox]
  dict set leaves $name [lreplace [dict get $leaves $name] 2 2 \
    [concat [lindex [dict get $leaves $name] 2] [list [list [$box xMin] [$box yMin]]]]]
}

# hang each SRAM on the register tree
# The SRAM clock pins lie at the north end of their pin edges, far from any flop.
# Each SRAM gets two clock buffers, one beside the nearest flop of a leaf and one
# beside its pin, so that neither the leaf nor the SRAM pin sees a slow edge. The
# SRAM is then clocked two buffers after those flops, which adds hold margin at
# its inputs.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
set sram_clock_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry name source
  set inst [$block findInst $name]
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set box [$pin getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set best NULL
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net root points
    if {$root ne $source} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_point $point
      }
    }
  }
  if {$best eq "NULL"} {
    error "clock: no leaf of $source for the SRAM $name"
  }

  set driver [odb::dbInst_create $block $buffer_master "sram_clock_driver_$index"]
  set trunk [odb::dbNet_create $block "sram_clock_trunk_$index"]
  $trunk setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $trunk
  $driver setLocation {*}$best_point
  $driver setPlacementStatus PLACED
  lappend sram_clock_buffers $driver
  set best $trunk

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s, %.1f um from a flop of its leaf" $name [$net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  lappend sram_clock_buffers $buffer
  incr index
}

# place the SRAM clock buffers first
# They are legalized and locked before the repairs fill the pin channels, so that
# each stays beside its SRAM pin.
detailed_placement
foreach buffer $sram_clock_buffers {
  $buffer setPlacementStatus LOCKED
}

# read the constraints again on the built tree
# The port budgets count from the mean arrival of the tree, which the SDC finds
# only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# keep the output port buffers
# Setup repair can merge a port's buffer or inverter into the gate before it, which
# left rec1_ready of the pack driven by an AND2 (run 25). Every buffer or inverter
# that a gate feeds and that drives an output port is kept. Its net stays free, so
# that repair can still buffer it. One fed by a register, such as a scan output
# buffer, cannot be merged and is left free to be sized.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source NULL
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [net_driver [$iterm getNet]]
    }
  }
  if {$source ne "NULL" && ![[[$source getInst] getMaster] isSequential]} {
    [$driver getInst] setDoNotTouch 1
  }
}

# repair slew, setup and hold in func
repair_design_helper
repair_timing_helper

# repair hold in shift
# The scan chains join neighbouring flops directly, so their hold is repaired with
# the shift constraints, and the func constraints are read again afterwards.
read_sdc $::env(LAYOUT_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# legalize the new cells
detailed_placement
estimate_parasitics -placement

# repair again after legalization
# Setup repair resizes drivers that the slew repair had sized, and legalization
# moves cells, so slew and setup are repaired once more on the legal placement.
repair_design_helper
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# buffer the test controls
# scan_en and scan_mode are constant in every mode, so no later repair sees slew on
# their nets. Their case analysis is lifted for a last slew repair with a wider
# margin, since routing adds to those wires and nothing repairs them again. Every
# net outside their trees is held meanwhile, so that the margin reaches only them.
set control_nets {}
foreach port $::env(SCAN_CONTROL_PORTS) {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    dict set control_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $control_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]
set wire_limit {}
if {[info exists ::env(SCAN_CONTROL_REPAIR_WIRE)]} {
  set wire_limit [list -max_wire_length $::env(SCAN_CONTROL_REPAIR_WIRE)]
}
repair_design {*}$wire_limit -slew_margin $::env(SCAN_CONTROL_SLEW_MARGIN) -verbose
foreach net $held {
  $net setDoNotTouch 0
}
puts "scan: [llength $held] other nets held during the test control repair"

# keep the test control trees
# Later repairs resize the buffers of a constant net as they like, so the
# trees are marked dont_touch once they are built.
set kept 0
foreach port $::env(SCAN_CONTROL_PORTS) {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      incr kept
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "scan: $kept buffers of $::env(SCAN_CONTROL_PORTS) kept"

# restore the func constraints and legalize
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the tree and the timing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
