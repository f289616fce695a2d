# Clock nets that detailed routing took the long way, routed again (A0 top)
#
# Sourced ahead of the routed repair where a level sets ROUTED_CLOCK_SLEW, with the
# same steps as the C0 levels' routed repair (post_route_c0.tcl). On the A0 top of
# run 26, clknet_4_2_0_top_register_clock ran from its driver in the channel north
# of slice 1 down over slice 1 on M7, west along the channel south of it and up the
# west channel to its load at (5.5, 330.8) um: 184.5 um of wire for 96 um of span,
# and 89.8 ps at SS at that load against the 60 ps clock limit. The clock nets with
# a load over the bound route again once the rest is routed, and the drivers of
# those still over it take the next size of the clock buffers.

set block [ord::get_db_block]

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
