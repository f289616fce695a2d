# Flat timing of the whole design

set step $::env(FLAT_STEP)

# estimated wires of a level before routing, and its netlist after the clock tree
# The netlist leaves out the cells that have no timing view, such as taps.
if {$step eq "estimate"} {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_db $::env(FLAT_DB)
  if {$::env(FLAT_NETLIST) ne ""} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  }
  source $::env(FLAT_RC)
  set_wire_rc -clock -layer $::env(FLAT_CLOCK_LAYER)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  puts "flat timing: estimated the wires of $::env(FLAT_DB)"
  exit 0
}

# judgement of every session's summary
if {$step eq "judge"} {
  set reports $::env(FLAT_REPORTS)
  set limit $::env(FLAT_SPREAD_LIMIT)
  set spread_parts $::env(FLAT_SPREAD_PARTS)
  set spread_clock $::env(FLAT_SPREAD_CLOCK)
  set lines {}
  set failures 0
  set checks 0
  if {![string is double -strict $limit]} {
    error "flat timing: no latency spread limit in the targets, read '$limit'"
  }

  # note a check and its verdict
  proc verdict {text pass} {
    upvar lines lines failures failures checks checks
    incr checks
    if {!$pass} {
      incr failures
    }
    lappend lines "$text: [expr {$pass ? "pass" : "FAIL"}]"
  }

  foreach corner $::env(FLAT_CORNERS) {
    foreach mode $::env(FLAT_MODES) {
      set session "$corner $mode"
      set file $reports/${corner}_$mode.summary

      # read the session's summary, every line of it
      if {![file exists $file]} {
        verdict "$session: no summary, the session did not finish" 0
        continue
      }
      set channel [open $file]
      set text [read $channel]
      close $channel
      set parts {}
      set timing [dict create]
      set annotation [dict create]
      set latency [dict create]
      set paths {}
      set resets {}
      set overlays {}
      set clock_kind ""
      set ended 0
      foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^part (\S+) (final|cts|place) (extracted|estimated)$} $line -> part stage wires]} {
          lappend parts $part "$part at $stage ($wires wires)"
        } elseif {[regexp {^annotation (\S+): (\d+) unannotated, (\d+) partial$} $line -> part none partial]} {
          dict set annotation $part [list $none $partial]
        } elseif {[regexp {^(setup|hold): WNS (\S+) ps, TNS (\S+) ps, (\d+) failing endpoints$} $line -> check wns tns count]
            && [string is double -strict $wns] && [string is double -strict $tns]} {
          dict set timing $check [list $wns $tns $count]
        } elseif {[regexp {^latency (\S+) (\S+): min (\S+) ps, mean (\S+) ps, max (\S+) ps, (\d+) registers, from (.+)$} \
            $line -> part clock low mean high count origin] && [string is double -strict $mean]} {
          dict set latency $part $clock [list $low $mean $high $count $origin]
        } elseif {[regexp {^clocks (propagated|ideal)$} $line -> clock_kind]} {
        } elseif {[regexp {^overlay (\S+)$} $line -> overlay]} {
          lappend overlays [file tail $overlay]
        } elseif {[regexp {^reset (\S+) (\S+) (\S+) ps to (\S+)$} $line -> port part slack pin]
            && [string is double -strict $slack]} {
          lappend resets [list $port $part $slack $pin]
        } elseif {[regexp {^reset (\S+) (\S+) unbounded to (\S+)$} $line -> port part pin]} {
          lappend resets [list $port $part "" $pin]
        } elseif {[regexp {^(path|inside|crossing) (setup|hold) (\S+) ps from (.+)$} $line -> kind check slack route]
            && [string is double -strict $slack]} {
          set label [dict get {path "" inside " inside a part" crossing " between parts"} $kind]
          lappend paths "$session worst $check path$label: $slack ps from $route"
        } elseif {$line eq "end"} {
          set ended 1
        } else {
          verdict "$session: unparsed summary line '$line'" 0
        }
      }
      if {!$ended} {
        verdict "$session: the summary stops early" 0
      }
      if {![info exists header] && $clock_kind ne ""} {
        set header "Flat timing of [join [dict values $parts] {, }], on $clock_kind clocks"
        if {[llength $overlays]} {
          append header ", with [join $overlays {, }] after the constraints"
        }
      }

      # slack of both checks
      foreach check {setup hold} {
        if {![dict exists $timing $check]} {
          verdict "$session $check: no result" 0
          continue
        }
        lassign [dict get $timing $check] wns tns count
        if {$wns > 1e20} {
          verdict "$session $check: no path was timed" 0
        } else {
          verdict [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $session $check $wns $tns $count] \
            [expr {$wns >= 0}]
        }
      }

      # wires of every part
      foreach part [dict keys $parts] {
        if {![dict exists $annotation $part]} {
          verdict "$session $part: no count of drivers without wires" 0
          continue
        }
        lassign [dict get $annotation $part] none partial
        verdict "$session $part: $none drivers without wires, $partial with part of them" \
          [expr {$none == 0 && $partial == 0}]
      }

      # latency at each part's registers
      dict for {part clocks} $latency {
        dict for {clock values} $clocks {
          lassign $values low mean high count origin
          lappend lines "$session latency of $part on $clock from $origin: min $low ps, mean $mean ps, max $high ps,\
            $count registers"
        }
      }

      # spread of the slices' mean latency
      set means {}
      foreach part $spread_parts {
        if {[dict exists $latency $part $spread_clock]} {
          lassign [dict get $latency $part $spread_clock] low mean high count origin
          lappend means $mean
        } else {
          verdict "$session $part: no latency on $spread_clock" 0
        }
      }
      if {[llength $means] == [llength $spread_parts]} {
        set low [tcl::mathfunc::min {*}$means]
        set high [tcl::mathfunc::max {*}$means]
        verdict [format "%s spread of the slices' mean latency on %s from %s: %.1f ps (%.1f to %.1f ps), limit %s ps" \
          $session $spread_clock $origin [expr {$high - $low}] $low $high $limit] [expr {$high - $low <= $limit}]
      }

      # reset paths into the partitions
      if {![llength $resets]} {
        verdict "$session: no reset paths into the partitions" 0
      }
      foreach reset $resets {
        lassign $reset port part slack pin
        if {$slack eq ""} {
          verdict "$session reset $port into $part: unbounded at $pin" 0
        } else {
          verdict [format "%s reset %s into %s: setup slack %.1f ps at %s, no hold check" $session $port $part $slack \
            $pin] [expr {$slack >= 0}]
        }
      }
      lappend lines {*}$paths
    }
  }

  # write the summary
  if {[info exists header]} {
    set lines [linsert $lines 0 $header]
  }
  lappend lines "flat timing: [expr {$checks - $failures}] checks passed, $failures failed"
  set channel [open $reports/summary.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {$failures > 0}]
}

# timing of one mode at one corner
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set parts $::env(FLAT_PARTS)
set count $::env(FLAT_PATH_COUNT)
set name $::env(FLAT_REPORTS)/${corner}_$mode
file delete $name.summary
set summary [open $name.summary.new w]

# part of the design that holds a pin or cell
set instances [lmap {part stage spef} $parts { if {$part eq $top} continue; set part }]
proc part_of {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return $::top
}

# read the corner's libraries
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# link the top with the partitions' netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top has cells that no netlist or library holds"
}

# read the wires of each part
foreach {part stage spef} $parts {
  puts $summary "part $part $stage [expr {$stage eq "final" ? "extracted" : "estimated"}]"
  if {$part eq $top} {
    read_spef $spef
  } else {
    read_spef -path $part $spef
  }
}

# count the drivers without wires in each part
# Tie cells and drivers without loads are left out, since no delay is timed on their nets.
set missing [dict create]
foreach {part stage spef} $parts {
  dict set missing $part {unannotated 0 partial 0}
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
set counted {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set kind [expr {$partially eq "" ? "unannotated" : "partial"}]
    lappend counts $kind
    continue
  }
  if {[string trim $line] eq "" || [string match {\[*} $line]} {
    continue
  }
  if {$kind eq ""} {
    error "flat timing: unparsed annotation line '$line'"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [string trim $line]]]
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]
      || [llength [get_fanout -from [get_nets -of_objects $pin] -pin_levels 1]] == 0} {
    continue
  }
  dict with missing [part_of [get_full_name $pin]] {
    incr $kind
  }
  lappend counted "$kind [get_full_name $pin]"
}
if {$counts ne {unannotated partial}} {
  error "flat timing: the annotation report lacks its counts"
}
dict for {part number} $missing {
  puts $summary "annotation $part: [dict get $number unannotated] unannotated, [dict get $number partial] partial"
}

# read the constraints
# A top with a built tree is timed on propagated clocks, and a placed top on ideal ones.
set top_built [expr {[lindex $parts [lsearch -exact $parts $top]+1] ne "place"}]
if {$top_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
foreach overlay $::env(FLAT_OVERLAYS) {
  read_sdc $overlay
  puts $summary "overlay $overlay"
}
if {$top_built} {
  set_propagated_clock [all_clocks]
  puts $summary "clocks propagated"
} else {
  puts $summary "clocks ideal"
}

# partition constraints
# The top's constraints see the partitions as boxes, so the partitions' own constraints
# are given again here, on the instances. The SRAMs have only a typical view and are
# derated as in the partitions' own sign-off.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The pack's step request reaches core_clk only through u_stop_sync, and the walker's
# done bit reaches step_clk only through u_done_sync. As in the pack's constraints, the
# path into each first stage is bounded by one core period and takes no hold check.
foreach {sync from} {u_stop_sync step_clk u_done_sync core_clk} {
  set first_stage [get_pins -of_objects [get_cells u_pack/*${sync}*first_stage*] -filter "name == D"]
  if {[llength $first_stage] != 1} {
    error "flat timing: expected one first stage flop in u_pack's $sync, found [llength $first_stage]"
  }
  set_max_delay 938 -ignore_clock_latency -from [get_clocks $from] -to $first_stage
  set_false_path -hold -from [get_clocks $from] -to $first_stage
}

# bound the resets into the partitions
# The top's constraints bound core_rst_n and step_rst_n at the partition pins, which
# are no endpoints in a flat netlist. As in the partitions' own constraints, each reset
# is asynchronous to both clocks and reaches only its partition's synchronizer, so the
# path into the first stage is bounded by one core period and takes no hold check.
set reset_ends {}
foreach {port instance sync} {
  core_rst_n u_slice0 rst_sync
  core_rst_n u_slice1 rst_sync
  core_rst_n u_slice2 rst_sync
  core_rst_n u_slice3 rst_sync
  core_rst_n u_pack u_core_rst_sync
  step_rst_n u_pack u_step_rst_sync
} {
  set first_stage [get_pins -of_objects [get_cells $instance/*${sync}*first_stage*] -filter "name == D"]
  if {[llength $first_stage] != 1} {
    error "flat timing: expected one first stage flop in $instance's $sync, found [llength $first_stage]"
  }
  set_max_delay 938 -ignore_clock_latency -from [get_ports $port] -to $first_stage
  set_false_path -hold -from [get_ports $port] -to $first_stage
  lappend reset_ends $port $instance $first_stage
}

# Scan chain 15 crosses between the clocks at the pack, which the top's constraints
# declare false in func at the partition pins. In the flat netlist those pins are
# no endpoints, so the same paths are named through them.
if {$mode eq "func"} {
  set_false_path -from [get_clocks core_clk] -through [get_pins {u_pack/scan_in[15]}]
  set_false_path -from [get_clocks step_clk] -through [get_pins {u_slice1/scan_in[15]}]
}

# write the slack of both checks
foreach {check delay} {setup max hold min} {
  puts $summary [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check [worst_slack -$delay] \
    [total_negative_slack -$delay] [sta::endpoint_violation_count $delay]]
}

# write the worst paths
utl::redirectFileBegin $name.txt
puts "Flat timing of $top in $mode at $corner"
puts "Parts: [join [lmap {part stage spef} $parts { list $part $stage }] {, }]"
puts "Constraints: $::env(FLAT_SDC)"
puts "Drivers with no wires or only part of them: [llength $counted]"
puts [join $counted \n]
report_clock_properties
report_checks -path_delay max -group_path_count $count -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1
report_checks -path_delay min -group_path_count $count -format full_clock_expanded -fields {slew cap input_pins} -digits 1
utl::redirectFileEnd
foreach {check delay} {setup max hold min} {
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack] 0 $count-1] {
    puts $summary [format "path %s %.1f ps from %s to %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# write the reset paths into the partitions
utl::redirectFileAppendBegin $name.txt
puts "Reset paths into the partitions"
foreach {port instance pin} $reset_ends {
  set path [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay max] 0]
  if {$path eq ""} {
    puts $summary "reset $port $instance unbounded to [get_full_name $pin]"
    puts "No bound from $port to [get_full_name $pin]"
    report_checks -unconstrained -from [get_ports $port] -to $pin -path_delay max -format full -digits 1
  } else {
    puts $summary [format "reset %s %s %.1f ps to %s" $port $instance [get_property $path slack] [get_full_name $pin]]
    report_checks -from [get_ports $port] -to $pin -path_delay max -format full_clock_expanded -digits 1
  }
}
utl::redirectFileEnd

# sort the registers by part
set registers [dict create]
foreach register [all_registers -cells] {
  dict lappend registers [part_of [get_full_name $register]] $register
}

# find the worst paths inside each part and from one part to another
foreach {check delay} {setup max hold min} {
  set crossings {}
  dict for {part launch} $registers {
    set path [lindex [find_timing_paths -from $launch -to $launch -path_delay $delay -sort_by_slack] 0]
    if {$path ne ""} {
      puts $summary [format "inside %s %.1f ps from %s to %s (%s)" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $part]
    }
    set capture [concat {*}[dict values [dict remove $registers $part]]]
    foreach path [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack] {
      lappend crossings [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  set crossings [lrange [lsort -real -index 0 $crossings] 0 $count-1]
  foreach crossing $crossings {
    lassign $crossing slack from to
    set from [get_full_name $from]
    set to [get_full_name $to]
    puts $summary [format "crossing %s %.1f ps from %s (%s) to %s (%s)" $check $slack $from [part_of $from] $to \
      [part_of $to]]
  }

  # write the worst of them in full
  utl::redirectFileAppendBegin $name.txt
  puts "Worst $check paths between parts"
  foreach crossing [lrange $crossings 0 2] {
    lassign $crossing slack from to
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1
  }
  utl::redirectFileEnd
}

# write the skew and the limits that are broken
utl::redirectFileAppendBegin $name.txt
if {$top_built} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
utl::redirectFileEnd

# clock arrival at a pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat timing: no arrival of [get_name $clock] at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# find the clock roots of the partitions with a tree in a placed top
# Their trees are then timed from their pins, which get the transition that the slice's
# pin has in its own sign-off, and their latency is counted from there.
set roots [dict create]
if {!$top_built} {
  foreach {part stage spef} $parts {
    if {$part eq $top || $stage eq "place"} {
      continue
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $source]] {
          if {[get_property $pin is_hierarchical] && [string match $part/* [get_full_name $pin]]} {
            dict lappend roots [list $part [get_name $clock]] {*}[get_pins -of_objects [get_nets [get_full_name $pin]]]
          }
        }
      }
    }
    if {![llength [dict filter $roots key [list $part *]]]} {
      error "flat timing: no clock root found in $part"
    }
  }
  set root_pins [concat {*}[dict values $roots]]
  set_propagated_clock $root_pins
  set_assigned_transition $::env(FLAT_ROOT_TRANSITION) $root_pins
}

# measure the clock latency at each part's registers
# SRAMs, clock gates and dividers are left out.
set latencies [dict create]
set origins [dict create]
foreach clock [all_clocks] {
  set rise [expr {[lindex [$clock waveform] 0] * 1e12}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set part [part_of [get_full_name $pin]]
    set key [list $part [get_name $clock]]
    if {!$top_built && ![dict exists $roots $key]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    if {![dict exists $origins $key]} {
      if {$top_built} {
        dict set origins $key $rise
      } else {
        dict set origins $key [arrival [lindex [dict get $roots $key] 0] $clock]
      }
    }
    dict lappend latencies $key [expr {[arrival $pin $clock] - [dict get $origins $key]}]
  }
}
utl::redirectFileAppendBegin $name.txt
set origin [expr {$top_built ? "the clock port" : "the partition pin"}]
puts "Clock latency at the registers of each part from $origin, midway between early and late arrival"
puts [format "%-10s %-9s %9s %9s %9s %9s" part clock min mean max registers]
dict for {key times} $latencies {
  lassign $key part clock
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $summary [format "latency %s %s: min %.1f ps, mean %.1f ps, max %.1f ps, %d registers, from %s" $part $clock \
    $low $mean $high [llength $times] $origin]
  puts [format "%-10s %-9s %9.1f %9.1f %9.1f %9d" $part $clock $low $mean $high [llength $times]]
}
utl::redirectFileEnd

# close the summary
puts $summary end
close $summary
file rename -force $name.summary.new $name.summary
puts "flat timing: $corner $mode timed, see $name.txt"
