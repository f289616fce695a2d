# Clock nets that detailed routing took the long way, routed again (A0 top)
#
# Sourced ahead of the routed repair where a level sets ROUTED_CLOCK_SLEW, with the
# steps of the C0 levels' routed repair (post_route_c0.tcl). On the A0 top of run 26,
# clknet_4_2_0_top_register_clock ran from its driver in the channel north of slice 1
# down over slice 1 on M7, west along the channel south of it and up the west channel
# to its load at (5.5, 330.8) um: 184.5 um of wire for 96 um of span, and 89.8 ps at SS
# at that load against the 60 ps clock limit. The clock nets with a load over the
# bound route again once the rest is routed, and the drivers of those still over it
# take the next size of the clock buffers, one size a round.
# Each clock pin is judged at SS on OpenROAD's extraction of the written DEF with the
# platform's via resistances (flow/scripts/clock_slew_report.tcl), which read the
# clock pins as the sign-off's extraction does. The router's own extraction read the
# long clock nets of the A0 top up to 1.28 times lower: 48.2 ps at
# clkbuf_2_0__f_top_gate_clock/A and 54.9 ps at clock_branch_delay_15/A, where the
# sign-off read 61.5 and 60.7 ps (run 27).

set block [ord::get_db_block]

# the clock nets with a load over the clock slew bound, on the extraction of the DEF
set ::clock_slew_dir [file join $::env(RESULTS_DIR) 5_2_route_clock_slew]
file mkdir $::clock_slew_dir
set ::clock_slew_pass 0
proc clock_loads_over {block limit} {
  set def [file join $::clock_slew_dir clock.def]
  set report [file join $::env(REPORTS_DIR) 5_2_route_clock_slew_[incr ::clock_slew_pass].rpt]
  write_def $def
  set ::env(TOP_EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(CLOCK_SLEW_LIBS) $::env(WC_LIB_FILES)
  set ::env(CLOCK_SLEW_DEF) $def
  set ::env(CLOCK_SLEW_REPORT) $report
  set log [file join $::clock_slew_dir pass$::clock_slew_pass.log]
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::env(CLOCK_SLEW_SCRIPT) >& $log} message]} {
    error "clock: the clock slew report failed ($message), see $log"
  }
  file delete $def
  set over [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> name pin slew]} {
      error "clock: unread line in $report: $line"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock: $report names $name, which is not a net of the layout"
    }
    puts "clock: $pin on $name at $slew ps, over $limit ps"
    dict set over $name $net
  }
  close $stream
  return [dict values $over]
}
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
# Sizing is judged again after each round, since a net routed again after the first
# size can still be over: on the A0 top of run 27, clock_split_out read 60.1 ps at
# clock_branch_delay_15/A behind a BUFx12f, and the sign-off 60.7 ps there behind the
# BUFx16f of the next size.
set sizes {BUFx12f BUFx16f BUFx24}
set over [clock_loads_over $block $::env(ROUTED_CLOCK_SLEW)]
for {set round 1} {$round < [llength $sizes] && [llength $over] > 0} {incr round} {
  set resized {}
  foreach net $over {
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
      if {$next < 0} {
        puts "clock: [$net getName] is over the bound, but its driver [$inst getName] is a $master, not a clock buffer size"
        continue
      }
      if {$next + 1 >= [llength $sizes]} {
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
  if {[llength $resized] == 0} {
    break
  }
  puts "clock: round $round, [llength $resized] clock drivers sized up, [route_resized $block $resized] nets routed again"
  set over [clock_loads_over $block $::env(ROUTED_CLOCK_SLEW)]
}
# the routed repair follows
puts "clock: [llength $over] clock nets still over $::env(ROUTED_CLOCK_SLEW) ps at SS"
