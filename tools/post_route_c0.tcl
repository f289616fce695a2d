# Timing repair on the routed design, speed grade C0
#
# As post_route.tcl, with five changes. The test control trees are released to the
# repair where the level asks for it: scan_en and scan_mode are constant in every
# mode, so their trees are kept from the clock tree step on, and the routed repair of
# the C0 pack's attempt 14 ended with their pins up to 185 ps at SS (run 21), where
# routes went round the rows of pins. The top keeps its trees, which it builds anew
# after the clock tree: released, they were sized down to HB1xp67 delay cells by the
# repair of the thirteenth C0 top, whose timing read 50.2 ps at one of their loads
# where the sign-off command read 447.3 ps at SS (run 22).
# The repair aims at a setup margin of the level's own: the router's extraction read
# the tenth C0 top's worst setup at -0.7 ps and its worst hold at +2.7 ps at FF, where
# the sign-off command read -18.2 ps and -5.3 ps (run 21).
# The clock nets that detailed routing took the long way route again: the C0 pack's
# clknet_0__10032_, from a clock gate's subtree root at (114, 2) um to two leaf buffers
# along the south edge, went over the beat FIFO to y = 71 um and back, 115.0 ps at SS
# against the 60 ps clock limit (run 22, attempt 19). Routed again once the rest was
# routed, it read 29.7 ps, and the gate's registers, now clocked some 15 ps earlier,
# want that much more on their input paths, which the repair then gives them.
# The drivers of the clock nets that are still over the bound once routed again take
# the next size up.
# The paths from named input ports may get a hold margin of their own.

# release the test control trees, from the ports through buffers and inverters
# where the level's settings ask for it (ROUTED_RELEASE_CONTROLS)
set block [ord::get_db_block]
if {[info exists ::env(ROUTED_RELEASE_CONTROLS)] && $::env(ROUTED_RELEASE_CONTROLS)} {
  set released 0
  foreach port $::env(SCAN_CONTROL_PORTS) {
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front] > 0} {
      set front [lassign $front net]
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        $inst setDoNotTouch 0
        incr released
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  puts "scan: $released buffers of $::env(SCAN_CONTROL_PORTS) released to the routed repair"
} else {
  puts "scan: the trees of $::env(SCAN_CONTROL_PORTS) stay as they are"
}

# route again the clock nets with a load over the clock slew bound
proc clock_loads_over {block limit} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        lappend over $net
        break
      }
    }
  }
  return $over
}
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RC_RULES)
set rerouted [clock_loads_over $block $::env(ROUTED_CLOCK_SLEW)]
puts "clock: [llength $rerouted] clock nets routed again: [lmap net $rerouted {$net getName}]"
if {[llength $rerouted] > 0} {
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -verbose 0
}

# size up the drivers of clock nets that are still over the bound
# Routed again, a net whose wire is near its shortest is over the bound by its load: in
# attempt 20 of the C0 pack (run 22), one BUFx12f drove 11 leaf buffers and a clock gate,
# 20.0 to 27.0 fF of pins and 13.8 fF of wire, 62.0 ps at SS against the 60 ps clock
# limit. Given the next size up for the whole tree, the tree builder made a tree with
# 81.6 ps at one of its upper nets and 49.8 ps of skew (attempt 21). Only the drivers of
# the nets still over the bound take the next size of the clock buffers here; the cells
# that the wider cell pushes aside, and the nets on the changed pins, route again.
# legalize after resizing, and route again the nets on the resized cells and on the
# cells that legalization moved; returns how many nets lost their wires
proc route_resized {block resized} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $resized || [dict get $before [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -verbose 0
  return [dict size $changed]
}
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RC_RULES)
set sizes {BUFx12f BUFx16f BUFx24}
set resized {}
foreach net [clock_loads_over $block $::env(ROUTED_CLOCK_SLEW)] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} {
      puts "clock: [$net getName] is over the bound, but its driver [$inst getName] is a $master"
      continue
    }
    set next [lsearch -exact $sizes $size]
    if {$next < 0 || $next + 1 >= [llength $sizes]} {
      puts "clock: [$net getName] is over the bound, and its driver [$inst getName] is the largest size"
      continue
    }
    set new [lindex $sizes [expr {$next + 1}]]$suffix
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $new
    $inst setDoNotTouch $touch
    lappend resized $inst
    puts "clock: [$inst getName] on [$net getName] from $master to $new"
  }
}
if {[llength $resized] > 0} {
  puts "clock: [llength $resized] clock drivers sized up, [route_resized $block $resized] nets routed again"
}

# a hold margin of its own for the paths from the named input ports
# The router's extraction and reference arrival read the C0 top's port paths some 8 ps
# better in hold at FF than the sign-off command does: +2.7 ps against -5.3 ps on the
# tenth top (run 21), and +6.0 ps against -1.3 ps on the thirteenth (run 22), where a
# margin of 12 ps on every endpoint brought the hold buffers to 10.72% of the cell area.
# The named ports' minimum input delay is lowered by ROUTED_PORT_HOLD_MARGIN in this
# session alone, so that only their paths get the further margin.
if {[info exists ::env(ROUTED_PORT_HOLD_PORTS)] && $::env(ROUTED_PORT_HOLD_PORTS) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  set port_hold_ports [get_ports $::env(ROUTED_PORT_HOLD_PORTS)]
  if {[llength $port_hold_ports] == 0} {
    error "hold: no port matches ROUTED_PORT_HOLD_PORTS"
  }
  set_input_delay {*}[at_mean_arrival $::env(ROUTED_PORT_HOLD_CLOCK)] \
    -min [expr {-$::env(ROUTED_PORT_HOLD_MARGIN)}] $port_hold_ports
  puts "hold: [llength $port_hold_ports] input ports timed with $::env(ROUTED_PORT_HOLD_MARGIN) ps more of hold margin"
}

# tighten the data transition limit
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]

# repair hold, slew and setup on extracted wires
# At the top, rounds are routed for any gain: the twelfth C0 top's repair stopped for too
# little gain at setup +8.4 ps and hold +4.2 ps on its own extraction, short of its 20 ps
# and 12 ps, where the sign-off command read -2.3 ps and +1.9 ps (run 22).
set repair_args [list -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RC_RULES)]]
if {$::env(DESIGN_NAME) eq "rbs_top"} {
  lappend repair_args -all_gains
}
repair_routed_timing {*}$repair_args

# size up the drivers of data nets still over the limit
# The routed repair of the C0 pack's attempt 22 (run 22) ended with 4 pins over its
# limit, since the cells of its later rounds did not route and went back. The worst,
# 135.5 ps at SS in the sign-off command, was the input of wire42845, at the end of a
# wire from an INVx3 that detailed routing took 15 um past its load along the east
# edge. Each buffer or inverter that drives a pin over the session's limit takes the
# smallest size of its kind with at least one and a half times its drive; its nets,
# and those of the cells that legalization moves to make room, route again.
set ::buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
proc drive_of {size} {
  regexp {x([0-9]+)} $size -> drive
  return $drive
}

# the drivers of the pins over the session's limit on the parasitics at hand, by name,
# or of those that a report already written names
proc slew_violator_drivers {block report {written 0}} {
  if {!$written} {
    report_check_types -max_slew -violators -no_line_splits > $report
  }
  set over_pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      lappend over_pins $name
    }
  }
  close $stream
  set drivers [dict create]
  foreach name [lsort -unique $over_pins] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      puts "slew: $name, over the limit, is not a pin of a net"
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}

# size each buffer or inverter up to the smallest size of its kind with at least one
# and a half times its drive, those kept (dont_touch) too if asked; returns those resized
proc size_up_drivers {insts {kept 0}} {
  set resized {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size kind suffix]} {
      puts "slew: [$inst getName] drives a pin over the limit, but is a $master"
      continue
    }
    set sizes [expr {$kind eq "BUF" ? $::buffer_sizes : $::inverter_sizes}]
    set new ""
    foreach candidate $sizes {
      if {[drive_of $candidate] * 2 >= [drive_of $size] * 3} {
        set new $candidate$suffix
        break
      }
    }
    set touch [$inst isDoNotTouch]
    if {$new eq "" || ($touch && !$kept)} {
      puts "slew: [$inst getName] drives a pin over the limit, and is the largest $kind or kept"
      continue
    }
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $new
    $inst setDoNotTouch $touch
    lappend resized $inst
    puts "slew: [$inst getName] from $master to $new"
  }
  return $resized
}

extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RC_RULES)
set drivers [slew_violator_drivers $block [file join $::env(REPORTS_DIR) 5_2_route_slew_violators.rpt]]
set resized [size_up_drivers [dict values $drivers]]
if {[llength $resized] > 0} {
  puts "slew: [llength $resized] drivers sized up, [route_resized $block $resized] nets routed again"
  extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RC_RULES)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# the level's own last step, if it has one
if {[info exists ::env(LEVEL_POST_ROUTE_TCL)] && $::env(LEVEL_POST_ROUTE_TCL) ne ""} {
  source $::env(LEVEL_POST_ROUTE_TCL)
}
