# Routed repair of the top, then data transition on the sign-off's extraction
#
# The routed repair times scan_en and scan_mode as the constants that the modes make
# them, so it leaves the slew of their trees alone. The sign-off command times those
# trees too: on the A0 top of run 24 the scan_en tree's load_slew18124, a BUFx2, drove
# 95 um of routed wire to the next buffer of the tree, 119.2 ps at SS against 110 ps.
# In each round the layout is written out, and OpenROAD extracts and times it as the
# sign-off does, with the test controls' case analysis lifted (TOP_SLEW_SCRIPT). Every
# buffer or inverter that drives a pin over SIGNOFF_SLEW_TARGET there takes the
# smallest size of its kind with at least one and a half times its drive, kept cells
# of the test control trees too, and its nets, with those of the cells that
# legalization moves, route again. A channel repeater is the largest buffer and
# stands fixed, so its net routes again with wider spacing on M7 instead, away from
# the neighbours that its capacitance comes from.

# clock nets that routing took the long way route again first, so that the
# routed repair sees their final arrivals
if {[info exists ::env(ROUTED_CLOCK_SLEW)]} {
  source $::env(ROUTED_CLOCK_TCL)
}
source $::env(ROUTED_COMMON_TCL)

set block [ord::get_db_block]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
create_ndr -name wide_hop -spacing $::env(HOP_SPACING)
set extract_dir [file join $::env(RESULTS_DIR) 5_2_route_extract]
file mkdir $extract_dir

for {set round 1} {$round <= $::env(SIGNOFF_SLEW_ROUNDS)} {incr round} {

  # extract and time the layout as the sign-off does
  set def [file join $extract_dir round.def]
  set report [file join $::env(REPORTS_DIR) 5_2_route_signoff_slew_$round.rpt]
  write_def $def
  set ::env(TOP_EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(TOP_SLEW_LIBS) $::env(WC_LIB_FILES)
  set ::env(TOP_EXTRACT_DEF) $def
  set ::env(TOP_SLEW_REPORT) $report
  exec openroad -no_splash -no_init -threads 1 -exit $::env(TOP_SLEW_SCRIPT) >& [file join $extract_dir round$round.log]
  file delete $def

  # find the drivers of the pins over the target
  set drivers [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      puts "slew: $name, over the target, is not a pin of a net"
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      dict set drivers [$inst getName] $inst
    }
  }
  close $stream
  puts "slew: round $round on the sign-off's extraction, [dict size $drivers] drivers of pins over $::env(SIGNOFF_SLEW_TARGET) ps"
  if {[dict size $drivers] == 0} {
    break
  }

  # size up each driver, or route a channel repeater's net again
  set resized {}
  set hops {}
  foreach inst [dict values $drivers] {
    if {[string match channel_repeater_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
          assign_ndr -ndr wide_hop -net [$net getName]
          lappend hops $net
          puts "slew: [$net getName] routes again with the rule wide_hop"
        }
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size kind suffix]} {
      puts "slew: [$inst getName] drives a pin over the target, but is a $master"
      continue
    }
    regexp {x([0-9]+)} $size -> drive
    set new ""
    foreach candidate [expr {$kind eq "BUF" ? $buffer_sizes : $inverter_sizes}] {
      regexp {x([0-9]+)} $candidate -> candidate_drive
      if {$candidate_drive * 2 >= $drive * 3} {
        set new $candidate$suffix
        break
      }
    }
    if {$new eq ""} {
      puts "slew: [$inst getName] drives a pin over the target, and is the largest $kind"
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $new
    $inst setDoNotTouch $touch
    lappend resized $inst
    puts "slew: [$inst getName] from $master to $new"
  }
  if {[llength $resized] == 0 && [llength $hops] == 0} {
    break
  }

  # legalize, and route again the nets of the resized and the moved cells
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set changed [dict create]
  foreach net $hops {
    dict set changed [$net getName] $net
  }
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
  puts "slew: [llength $resized] drivers sized up, [llength $hops] hops and [dict size $changed] nets in all routed again"
}
