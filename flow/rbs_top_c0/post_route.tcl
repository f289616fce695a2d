# Last step of the C0 top's routed repair: data transition on the sign-off's extraction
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
