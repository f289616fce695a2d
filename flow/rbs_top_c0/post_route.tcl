# Last steps of the C0 top's routed repair: the latest leaves of the register tree and
# the branch of a partition whose outputs are short of setup, then data transition on
# the sign-off's extraction
#
# The router's extraction reads the top's long wires with less slew than the sign-off
# command, which extracts the routed DEF by OpenROAD with the same rules, as the B1
# ECO found (eco/rbs_top.tcl). On the fourteenth and sixteenth C0 tops (run 22) the
# routed repair left no pin over its 76 ps, where the sign-off command read 4 over
# 85 ps: 100.2 ps at channel_repeater_307/A, the end of a 107.6 um hop across the pack
# whose wire took 26.1 fF against a median of 14.6 fF on hops of that length, and
# 98.6 ps at load_slew21916/A, a BUFx3's load 69 um away.
#
# In each round the layout is written out, and OpenROAD extracts and times it as the
# sign-off does (signoff_slew.tcl); every buffer or inverter that drives a pin over
# SIGNOFF_SLEW_TARGET there is sized up (size_up_drivers of post_route_c0.tcl). A channel
# repeater is the largest buffer and stands fixed, so its net routes again with wider
# spacing on M7 instead, away from the neighbours that its capacitance comes from.
# The router's own timing leaves out nets behind a partition output that its timing
# view gives no arc (rbs_slice reg_rdata): it read 0 ps at load_slew21915/Y, behind
# u_slice0/reg_rdata[18], where the sign-off command read 98.6 ps at that buffer's
# load 69 um away. The test controls' trees are judged too, and the kept buffers of
# those trees may be sized up.

# Late leaves of the register tree, and partitions' outputs short of setup
#
# The tree step balanced the top's registers to about 580 ps at SS on placement wires.
# Routed, the seventeenth C0 top's registers ran from 531.2 ps (the pass-through's first
# stage) to 576.2 ps, 45.1 ps of skew against the 41 ps of the layout check (run 22).
# The latest were the configuration port's registers behind clkbuf_leaf_22 and
# clkbuf_leaf_23 of the register tree, at x = 62 um: the tree builder had hung them on
# clkbuf_5_7__f at x = 5.5 um, whose legs (post_cts.tcl) stand beside it, so that each
# leg drove 58 um of wire and the two leaves' inputs read 543 and 546 ps, where
# clkbuf_5_8__f, 4 um away from them, gives 527 ps. A leaf whose latest register is
# more than ROUTED_CLOCK_SKEW after the earliest register of the top moves its input to
# the net of the inner tree buffer within ROUTED_CLOCK_REACH of it that is early enough
# (by ROUTED_CLOCK_LOAD_MARGIN for the load that it adds), the latest such; a leg left
# without load goes.
#
# Flat timing missed setup by 3.2 ps at SS on the pack's trace_strb[10], where the
# router's timing read -5.5 ps, and its repair gained nothing there, since the path lies
# inside the pack but for the port buffer (run 22). The sign-off wants a buffer between
# each port and the logic (port_buffers), so the buffer stays, and the pack is clocked
# earlier instead: its branch's three BUFx4f delay cells in SLVT took its clock pin from
# 327.8 to 315.7 ps at SS and from 207.5 to 203.5 ps at FF, in a trial on the eighteenth
# top (run 23), and the worst hold from the pack from 36.8 to 33.4 ps at FF. The paths
# into the pack have over 100 ps of setup to give.
#
# The arrivals and slacks are those of this session's extraction at the slow corner.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RC_RULES)
set ::leaf_scene [lindex $::env(CORNERS) 0]

# the late arrival of the rising clock edge at a pin, at the slow corner
proc leaf_late {pin} {
  with_output_to_variable text [list report_arrival -scene $::leaf_scene -digits 3 $pin]
  set late ""
  foreach line [split $text \n] {
    if {[string first "($::env(TRUNK_CLOCK_PORT) ^) " $line] != 0} {
      continue
    }
    foreach {match value} [regexp -all -inline {r -?[0-9.]+:(-?[0-9.]+)} $line] {
      if {$late eq "" || $value > $late} {
        set late $value
      }
    }
  }
  if {$late eq ""} {
    error "clock: no arrival of $::env(TRUNK_CLOCK_PORT) at [get_full_name $pin]"
  }
  return $late
}
proc iterm_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the top's registers, and the latest register of each leaf
set leaf_latest [dict create]
set earliest ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || ![string match SDF* [[$inst getMaster] getName]] ||
      [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set at [leaf_late [iterm_pin $clock_pin]]
  if {$earliest eq "" || $at < $earliest} {
    set earliest $at
  }
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![dict exists $leaf_latest [$leaf getName]] || [dict get $leaf_latest [$leaf getName]] < $at} {
    dict set leaf_latest [$leaf getName] $at
  }
}
set bound [expr {$earliest + $::env(ROUTED_CLOCK_SKEW)}]
puts [format "clock: earliest register of the top at %.1f ps, leaves held to %.1f ps" $earliest $bound]

# the inner buffers of the trees, which drive no register
set inner {}
foreach inst [$block getInsts] {
  set output [output_iterm $inst]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL" ||
      [[$output getNet] getSigType] ne "CLOCK" || [dict exists $leaf_latest [$inst getName]]} {
    continue
  }
  lappend inner $inst
}

global_route -start_incremental
set touched [dict create]
set rejoined 0
dict for {name latest} $leaf_latest {
  if {$latest <= $bound} {
    continue
  }
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  if {$input eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    puts [format "clock: %s drives registers up to %.1f ps, but is no buffer" $name $latest]
    continue
  }
  set old_net [$input getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  set at_input [leaf_late [iterm_pin $input]]
  set wanted [expr {$at_input - ($latest - $bound) - $::env(ROUTED_CLOCK_LOAD_MARGIN)}]
  lassign [$leaf getLocation] leaf_x leaf_y
  set best ""
  set best_at ""
  foreach candidate $inner {
    lassign [$candidate getLocation] x y
    if {$candidate eq $old_driver || abs($x - $leaf_x) + abs($y - $leaf_y) > $::env(ROUTED_CLOCK_REACH) * $micron} {
      continue
    }
    set at [leaf_late [iterm_pin [output_iterm $candidate]]]
    if {$at <= $wanted && ($best eq "" || $at > $best_at)} {
      set best $candidate
      set best_at $at
    }
  }
  if {$best eq ""} {
    puts [format "clock: %s drives registers up to %.1f ps, and no tree net within reach is early enough" $name $latest]
    continue
  }
  set new_net [[output_iterm $best] getNet]
  $leaf setDoNotTouch 0
  $input disconnect
  $input connect $new_net
  dict set touched [$new_net getName] $new_net
  incr rejoined
  puts [format "clock: %s, registers up to %.1f ps, moves from %s (%.1f ps at its input) to %s (%.1f ps)" \
    $name $latest [$old_driver getName] $at_input [$best getName] $best_at]
  if {[input_loads $old_net] == 0} {
    set feed [[$old_driver findITerm A] getNet]
    dict set touched [$feed getName] $feed
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    puts "clock: [$old_driver getName] is left without load and goes"
    set inner [lsearch -all -inline -not -exact $inner $old_driver]
    $old_driver setDoNotTouch 0
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  } else {
    dict set touched [$old_net getName] $old_net
  }
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -verbose 0
}
puts "clock: $rejoined leaves rejoined, [dict size $touched] nets routed again"
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RC_RULES)

# the branch of a partition whose outputs are short of setup, clocked earlier
# Each delay cell of that partition's branch, from the partition's clock pin up, takes
# the fast threshold voltage in turn, which keeps its footprint and its wires, until the
# ports that the partition drives meet setup by ROUTED_PORT_SETUP_MARGIN, as long as the
# paths from the partition keep the hold margin of the repair.
proc worst_port_slack {partition} {
  set worst ""
  foreach path [find_timing_paths -from [get_cells $partition] -to [all_outputs] -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc worst_hold_from {partition} {
  set path [find_timing_paths -from [get_cells $partition] -path_delay min -group_path_count 1]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
}
set faster 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set partition [$inst getName]
  set slack [worst_port_slack $partition]
  if {$slack eq "" || $slack >= $::env(ROUTED_PORT_SETUP_MARGIN)} {
    continue
  }
  set net [[$inst findITerm $::env(TRUNK_CLOCK_PORT)] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $slack < $::env(ROUTED_PORT_SETUP_MARGIN)} {
    set cell [[$net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {[string match clock_branch_delay_* [$cell getName]] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] &&
        [input_loads [[output_iterm $cell] getNet]] == 1} {
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      replace_cell [$cell getName] ${stem}SL
      set hold [worst_hold_from $partition]
      if {$hold < $::env(ROUTED_HOLD_MARGIN)} {
        replace_cell [$cell getName] $master
        $cell setDoNotTouch $kept
        puts [format "clock: %s of %s's branch kept as %s, since faster the paths from it lose hold (%.1f ps)" \
          [$cell getName] $partition $master $hold]
        break
      }
      $cell setDoNotTouch $kept
      set before $slack
      set slack [worst_port_slack $partition]
      incr faster
      puts [format "clock: %s of %s's branch from %s to %sSL: its ports' setup from %.1f to %.1f ps, hold from it %.1f ps" \
        [$cell getName] $partition $master $stem $before $slack $hold]
    }
    set input [$cell findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}

puts "clock: $faster branch delay cells made faster"

create_ndr -name wide_hop -spacing $::env(HOP_SPACING)
set extract_dir [file join $::env(RESULTS_DIR) 5_2_route_extract]
file mkdir $extract_dir
for {set round 1} {$round <= $::env(SIGNOFF_SLEW_ROUNDS)} {incr round} {
  set def [file join $extract_dir round.def]
  set report [file join $::env(REPORTS_DIR) 5_2_route_signoff_slew_$round.rpt]
  write_def $def
  set ::env(TOP_EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(TOP_SLEW_LIBS) [concat $::env(WC_LIB_FILES) $::env(PARTITION_LIBS)]
  set ::env(TOP_EXTRACT_DEF) $def
  set ::env(TOP_SLEW_REPORT) $report
  exec openroad -no_splash -no_init -threads 1 -exit $::env(TOP_SLEW_SCRIPT) >& [file join $extract_dir round$round.log]
  file delete $def
  set drivers [slew_violator_drivers $block $report 1]
  puts "slew: round $round on the sign-off's extraction, [dict size $drivers] drivers of pins over $::env(SIGNOFF_SLEW_TARGET) ps"
  if {[dict size $drivers] == 0} {
    break
  }
  set sizable {}
  set hops 0
  foreach inst [dict values $drivers] {
    if {[string match channel_repeater_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          assign_ndr -ndr wide_hop -net [$net getName]
          odb::dbWire_destroy [$net getWire]
          incr hops
          puts "slew: [$net getName] routes again with the rule wide_hop"
        }
      }
    } else {
      lappend sizable $inst
    }
  }
  set resized [size_up_drivers $sizable 1]
  if {[llength $resized] == 0 && $hops == 0} {
    break
  }
  puts "slew: [llength $resized] drivers sized up, $hops hops and [route_resized $block $resized] other nets routed again"
}
