# Port slacks under the project's and the handed-off constraints

# Step time writes the worst setup and hold slack of every port at each corner into a table,
# and step compare holds two such tables equal within the tolerance.
set step $::env(HANDOFF_CHECK_STEP)

# no port slack at all reads as "none"
proc slack_text {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.4f $value]
}

if {$step eq "time"} {
  set kind $::env(HANDOFF_CHECK_KIND)
  set corners $::env(HANDOFF_CHECK_CORNERS)
  set sdcs $::env(HANDOFF_CHECK_SDC)
  set table $::env(HANDOFF_CHECK_TABLE)
  set platform_corners {SS WC TT TC FF BC}
  if {$kind ni {project handoff}} {
    error "handoff sdc check: the kind is project or handoff, not $kind"
  }
  if {$kind eq "handoff" && [llength $sdcs] != 1} {
    error "handoff sdc check: the handed-off constraints are one file, not [llength $sdcs]"
  }
  set spefs [lmap corner $corners { string map [list % $corner] $::env(HANDOFF_CHECK_SPEF) }]
  foreach file [concat $::env(HANDOFF_CHECK_DB) $sdcs $spefs] {
    if {![file exists $file]} {
      error "handoff sdc check: $file is missing"
    }
  }

  # every corner's libraries, at the top each partition's view of the corner
  define_corners {*}$corners
  foreach corner $corners {
    if {![dict exists $platform_corners $corner]} {
      error "handoff sdc check: no platform corner for $corner"
    }
    foreach library [concat $::env([dict get $platform_corners $corner]_NLDM_LIB_FILES) \
        [string map [list _SS.lib _$corner.lib] $::env(ADDITIONAL_LIBS)]] {
      if {![file exists $library]} {
        error "handoff sdc check: the library $library is missing"
      }
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(HANDOFF_CHECK_DB)

  proc read_wires {} {
    foreach corner $::corners spef $::spefs {
      read_spef -corner $corner $spef
    }
  }

  if {$kind eq "project"} {
    # as the hand-off session read them
    read_wires
    set ::clock_tree_built 1
    puts "handoff sdc check: reading $sdcs"
    foreach sdc $sdcs {
      read_sdc $sdc
    }
    puts "handoff sdc check: read"
    set_propagated_clock [all_clocks]
  } else {
    # the file alone, with every source noted
    set ::sourced {}
    proc note_source {command args} {
      lappend ::sourced [lrange $command 1 end]
    }
    trace add execution source enter note_source
    puts "handoff sdc check: reading $sdcs"
    read_sdc $sdcs
    puts "handoff sdc check: read"
    trace remove execution source enter note_source
    if {[llength $::sourced]} {
      error "handoff sdc check: reading $sdcs sourced [join $::sourced {, }]"
    }
    if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]] || \
        [namespace exists ::clock_arrival]} {
      error "handoff sdc check: the helper of /opt/signoff/sdc.tcl is loaded in the session"
    }
    read_wires
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
        puts "handoff sdc check: [get_name $clock] is not propagated by $sdcs"
      }
    }
  }

  # worst slacks of a port at a corner, {setup hold}, from its report
  # Each line holds the early and late slack of rising and falling data for one clock
  # edge, as "(clock ^) r early:late f early:late", the clock left out on a path that
  # ignores it; "---" is no path.
  proc port_slacks {port corner} {
    with_output_to_variable text [list report_slack -scene $corner -digits 6 $port]
    set setup none
    set hold none
    foreach line [split [string trim $text] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^\s*(\([^)]*\))?\s*r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> edge rise_early rise_late \
          fall_early fall_late]} {
        error "handoff sdc check: unparsed line in the slack report of [get_full_name $port] at $corner: '$line'"
      }
      foreach value [list $rise_early $fall_early] {
        if {$value eq "---"} {
          continue
        }
        if {![string is double -strict $value]} {
          error "handoff sdc check: unparsed slack '$value' of [get_full_name $port] at $corner"
        }
        set hold [expr {$hold eq "none" ? $value : min($hold, $value)}]
      }
      foreach value [list $rise_late $fall_late] {
        if {$value eq "---"} {
          continue
        }
        if {![string is double -strict $value]} {
          error "handoff sdc check: unparsed slack '$value' of [get_full_name $port] at $corner"
        }
        set setup [expr {$setup eq "none" ? $value : min($setup, $value)}]
      }
    }
    return [list $setup $hold]
  }

  # the worst over the corners, as the timer gives it, holds the report to account
  proc same_worst {port side found} {
    set given [get_property $port slack_$side]
    if {![string is double -strict $given] || abs($given) > 1e20} {
      set given none
    }
    if {($given eq "none") != ($found eq "none") || ($given ne "none" && abs($given - $found) > 1e-3)} {
      error "handoff sdc check: [get_full_name $port]: the $side slack over the corners is $given, the report gave $found"
    }
  }

  set lines {}
  set count 0
  foreach direction {in out} ports [list [all_inputs] [all_outputs]] {
    foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $ports] {
      if {$direction eq "out" && [get_property $port direction] ne "output"} {
        continue
      }
      incr count
      set worst {none none}
      foreach corner $corners {
        lassign [port_slacks $port $corner] setup hold
        lappend lines [join [list port [get_full_name $port] $direction $corner [slack_text $setup] \
          [slack_text $hold]] " "]
        foreach index {0 1} value [list $setup $hold] {
          set was [lindex $worst $index]
          if {$value ne "none" && ($was eq "none" || $value < $was)} {
            lset worst $index $value
          }
        }
      }
      same_worst $port max [lindex $worst 0]
      same_worst $port min [lindex $worst 1]
    }
  }
  if {$count == 0} {
    error "handoff sdc check: the design has no ports"
  }

  set channel [open $table.new w]
  puts $channel "table $kind $::env(DESIGN_NAME) corners [join $corners ,] sdc [join $sdcs ,]"
  puts $channel [join $lines \n]
  puts $channel "end $count ports"
  close $channel
  file rename -force $table.new $table
  puts "handoff sdc check: $table, $count ports at [join $corners {, }]"
  exit 0
}

if {$step eq "compare"} {
  set name $::env(HANDOFF_CHECK_NAME)
  set tolerance $::env(HANDOFF_CHECK_TOLERANCE)
  set summary $::env(HANDOFF_CHECK_SUMMARY)
  set detail $::env(HANDOFF_CHECK_DETAIL)
  set result {}

  # {port direction corner} -> {setup hold}, and the corners, of one table
  proc read_table {file kind} {
    if {![file exists $file]} {
      error "the $kind table $file is missing, so its session did not finish"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set rows [dict create]
    set ended 0
    set lines [split [string trimright $text \n] \n]
    if {![regexp "^table $kind \\S+ corners (\\S+) sdc \\S+$" [lindex $lines 0] -> corners]} {
      error "the $kind table $file does not start as one: '[lindex $lines 0]'"
    }
    set number {-?[0-9]+\.[0-9]+|none}
    foreach line [lrange $lines 1 end] {
      if {$ended} {
        error "a line after the end of $file: '$line'"
      }
      if {[regexp "^port (\\S+) (in|out) (\\S+) ($number) ($number)$" $line -> port direction corner setup hold]} {
        if {[dict exists $rows [list $port $direction $corner]]} {
          error "$port $direction $corner twice in $file"
        }
        dict set rows [list $port $direction $corner] [list $setup $hold]
      } elseif {[regexp {^end ([0-9]+) ports$} $line -> count]} {
        set ended 1
      } else {
        error "unparsed line in $file: '$line'"
      }
    }
    if {!$ended} {
      error "$file has no end line, so its session did not finish"
    }
    set corners [split $corners ,]
    if {[dict size $rows] != $count * [llength $corners]} {
      error "$file holds [dict size $rows] rows, not $count ports at [llength $corners] corners"
    }
    return [list $rows $corners]
  }

  # judge one pair of tables; any error fails it
  set failures {}
  set status [catch {
    # what the timer said while it read the constraints, kept by the make rule
    foreach file $::env(HANDOFF_CHECK_WARNINGS) {
      if {![file exists $file]} {
        error "$file is missing, so the reading of the constraints was not looked at"
      }
      set channel [open $file]
      set warnings [split [string trim [read $channel]] \n]
      close $channel
      foreach warning $warnings {
        if {$warning ne ""} {
          lappend failures "while the constraints of [file tail $file] were read: $warning"
        }
      }
    }
    lassign [read_table $::env(HANDOFF_CHECK_PROJECT) project] project project_corners
    lassign [read_table $::env(HANDOFF_CHECK_HANDOFF) handoff] handoff handoff_corners
    if {$project_corners ne $handoff_corners} {
      error "the tables have the corners $project_corners and $handoff_corners"
    }
    set ports [dict create]
    set worst 0.0
    set worst_at "none"
    set compared 0
    set untimed 0
    set channel [open $detail w]
    puts $channel "# $name: port, direction, corner, setup and hold slack under the project's constraints, setup and hold slack under the handed-off file, largest difference (ps)"
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
      lassign $key port direction corner
      dict set ports $port $direction
      if {![dict exists $project $key] || ![dict exists $handoff $key]} {
        lappend failures "$port ($direction) at $corner is timed under only one of the constraints"
        continue
      }
      set largest 0.0
      foreach side {setup hold} p [dict get $project $key] h [dict get $handoff $key] {
        incr compared
        if {$p eq "none" || $h eq "none"} {
          if {$p eq $h} {
            incr untimed
          } else {
            lappend failures "$port $side at $corner: $p under the project's constraints, $h under the handed-off"
            set largest inf
          }
          continue
        }
        set difference [expr {abs($p - $h)}]
        if {$largest ne "inf" && $difference > $largest} {
          set largest $difference
        }
        if {$difference > $tolerance} {
          lappend failures [format "%s %s at %s: %s ps under the project's constraints, %s ps under the handed-off, %.1f ps apart" \
            $port $side $corner $p $h $difference]
        }
      }
      if {$worst ne "inf" && ($largest eq "inf" || $largest > $worst)} {
        set worst $largest
        set worst_at "$port at $corner"
      }
      puts $channel "$port $direction $corner [dict get $project $key] [dict get $handoff $key] $largest"
    }
    close $channel
    set inputs [llength [lsearch -all [dict values $ports] in]]
    set outputs [llength [lsearch -all [dict values $ports] out]]
    if {$worst eq "inf"} {
      set worst_text "an untimed slack against a timed one at $worst_at"
    } elseif {$worst == 0} {
      set worst_text "worst difference 0.0000 ps, every slack equal"
    } else {
      set worst_text "worst difference [format %.4f $worst] ps, at $worst_at"
    }
    set result "$name: [dict size $ports] ports ($inputs inputs, $outputs outputs) at [join $project_corners {, }],\
      $compared slacks ($untimed untimed under both), $worst_text"
  } message]
  if {$status} {
    lappend failures "cannot compare: $message"
    if {$result eq ""} {
      set result "$name: not compared"
    }
  }

  set channel [open $summary a]
  foreach failure [lrange $failures 0 19] {
    puts $channel "$name: $failure: FAIL"
  }
  if {[llength $failures] > 20} {
    puts $channel "$name: and [expr {[llength $failures] - 20}] more differences: FAIL"
  }
  puts $channel "$result: [expr {[llength $failures] ? "FAIL" : "pass"}]"
  close $channel
  exit [expr {[llength $failures] ? 1 : 0}]
}

error "handoff sdc check: the step is time or compare, not $step"
