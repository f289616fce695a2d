# Checks of the placed design

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc report_check {name count detail} {
  if {$count == 0} {
    puts "check: PASS $name"
  } else {
    puts "check: FAIL $name: $count $detail"
    incr ::failures
  }
}

# The timer only warns of a pattern that matches nothing and drops that part of the
# constraint, so the queries are wrapped while the constraints are read, and each
# pattern is tried alone.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query rbs_$query
  proc $query {args} [string map [list QUERY $query] {
    set keys {}
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend keys $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    set found [rbs_QUERY {*}$args]
    if {"-quiet" ni $flags} {
      if {[llength $patterns] == 0 && [llength $found] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      foreach pattern $patterns {
        if {[llength [rbs_QUERY -quiet {*}$flags {*}$keys $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(TIMING_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename rbs_$query $query
}
foreach item $unmatched {
  puts "check:   matches nothing: $item"
}
report_check "constraints that match nothing" [llength $unmatched] "queries"

# The timer also lists endpoints whose only constraint is a delay limit from an
# unclocked input, such as a reset synchronizer, so a listed endpoint counts only if
# no constrained path reaches it.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/3_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set source [open $setup_report]
set listed [lrange [split [read $source] "\n"] 1 end]
close $source
set unconstrained {}
foreach line $listed {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 9] {
  puts "check:   unconstrained $name"
}
report_check "unconstrained endpoints" [llength $unconstrained] "endpoints, listed in $setup_report"

# check the macros
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach item $illegal {
  puts "check:   $item"
}
report_check "macros legal ([llength $macros] macros)" [llength $illegal] "faults"

# check the cell placement
set placement_faults [catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.txt}]
report_check "placement legal" $placement_faults "check failed, see $::env(REPORTS_DIR)/3_check_placement.txt"

# check the supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach item [lrange $open_supplies 0 9] {
  puts "check:   unconnected supply pin $item"
}
report_check "supply pins connected" [llength $open_supplies] "pins"
foreach net {VDD VSS} {
  set grid_faults [catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_check_grid_$net.rpt} message]
  if {$grid_faults} {
    puts "check:   $message"
  }
  report_check "$net grid connected" $grid_faults "grid fault"
}

if {$failures > 0} {
  puts "check: $failures flow checks failed"
  exit 1
}
puts "check: every flow check passed"
