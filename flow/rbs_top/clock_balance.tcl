# Clock balance of the top

# The tree builder does not balance the trees behind the clock gates against each
# other or against the ungated registers, and the partitions hang on the trunk.
# Each group of registers gets a chain of delay buffers that grows one buffer at a
# time until it meets the latest group, and then the partition branches until a
# slice's registers, its pin arrival plus its own insertion delay, meet the mean
# of the top's registers, all at the slow corner. A branch may be given a lead, by
# which it is left earlier than the others.

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set clock_name $::env(TRUNK_CLOCK_PORT)
set plain_root [$block findInst clock_registers]
set ::clock_delays 0

# the late arrival of the rising clock edge at a pin
proc late_arrival {pin corner clock_name} {
  set head "($clock_name ^) "
  set late ""
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[string first $head $line] != 0} {
      continue
    }
    foreach {match value} [regexp -all -inline {r -?[0-9.]+:(-?[0-9.]+)} $line] {
      if {$late eq "" || $value > $late} {
        set late $value
      }
    }
  }
  if {$late eq ""} {
    error "clock: no arrival of $clock_name at [get_full_name $pin]"
  }
  return $late
}

proc mean_arrival {pins corner clock_name} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin $corner $clock_name]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put one more delay buffer between the net that feeds the given pins and them.
# It stands beside the first of the pins, so that the trunk buffer, not the weaker
# delay buffer, drives the wire to them: a delay buffer beside the split drove the
# 97 um down to the south branch in 65.7 ps at SS.
proc add_delay {name targets} {
  set block [ord::get_db_block]
  set first [lindex $targets 0]
  set input [$first getNet]
  set box [[$first getInst] getBBox]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm $targets {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $kept
  }
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $output
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  detailed_placement
  estimate_parasitics -placement
}

# find the group of each register: behind one of the clock gates, or ungated
set groups [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || ![string match SDF* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set group ""
  while {$group eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[$source getName] eq "clock_registers"} {
      set group ungated
    } elseif {[$source findITerm GCLK] ne "NULL"} {
      set group [$source getName]
    } else {
      set net [[$source findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  if {$group ne ""} {
    dict lappend groups $group "[$inst getName]/CLK"
  }
}

# sample each group evenly and measure it
set samples [dict create]
set means [dict create]
dict for {group names} $groups {
  set step [expr {max(1, [llength $names] / $::env(TRUNK_BALANCE_SAMPLE))}]
  set pins {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend pins [get_pins [lindex $names $index]]
  }
  dict set samples $group $pins
  dict set means $group [mean_arrival $pins $corner $clock_name]
  puts [format "clock: %s, %d registers, at %.1f ps" $group [llength $names] [dict get $means $group]]
}

# delay each group to the latest
# A clock gate is delayed at its clock pin, and the ungated registers at their root.
# The groups that take the pass-through inputs stay at their own arrival, before the
# mean that the input budget counts from, since every ps that they are clocked after
# it is a ps of hold delay on each of the 514 inputs.
proc is_early_group {group} {
  foreach pattern $::env(TRUNK_EARLY_GROUPS) {
    if {[string match $pattern $group]} {
      return 1
    }
  }
  return 0
}
set latest [tcl::mathfunc::max {*}[lmap {group mean} $means {expr {[is_early_group $group] ? [continue] : $mean}}]]
dict for {group mean} $means {
  if {[is_early_group $group]} {
    puts [format "clock: %s kept at %.1f ps" $group $mean]
    continue
  }
  set target [expr {$group eq "ungated" ? [$plain_root findITerm A] : [[$block findInst $group] findITerm CLK]}]
  set count 0
  while {$count < $::env(TRUNK_DELAY_MAX) && $mean < $latest - 10} {
    add_delay "clock_group_delay_[incr ::clock_delays]" [list $target]
    incr count
    set mean [mean_arrival [dict get $samples $group] $corner $clock_name]
  }
  if {$count > 0} {
    puts [format "clock: %s delayed by %d buffers to %.1f ps against %.1f ps" $group $count $mean $latest]
  }
}

# balance the partitions and the top's registers
# Each partition branch is measured at one partition pin, plus that partition's own
# insertion delay. The top's registers, the weighted mean of their groups, and each
# branch are delayed to the latest of them, less the branch's lead if it has one.
proc top_register_mean {} {
  upvar groups groups samples samples corner corner clock_name clock_name
  set sum 0.0
  set count 0
  dict for {group names} $groups {
    set sum [expr {$sum + [llength $names] * [mean_arrival [dict get $samples $group] $corner $clock_name]}]
    incr count [llength $names]
  }
  return [expr {$sum / $count}]
}

proc branch_arrival {probe insertion} {
  upvar corner corner clock_name clock_name
  return [expr {[late_arrival [get_pins $probe] $corner $clock_name] + $insertion}]
}

set top [top_register_mean]
set latest $top
dict for {branch entry} $::env(TRUNK_BALANCE) {
  lassign $entry probe insertion
  set arrival [branch_arrival $probe $insertion]
  puts [format "clock: %s branch registers at %.1f ps" $branch $arrival]
  set latest [expr {max($latest, $arrival)}]
}
puts [format "clock: top registers at %.1f ps, latest group at %.1f ps" $top $latest]

# the top's registers hang on the split beside the branches
set register_side {}
foreach iterm [[$block findNet clock_split_out] getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_branch_* [[$iterm getInst] getName]]} {
    lappend register_side $iterm
  }
}
set count 0
while {$count < $::env(TRUNK_DELAY_MAX) && $top < $latest - 10} {
  add_delay "clock_register_delay_[incr ::clock_delays]" $register_side
  set register_side [list [[$block findInst "clock_register_delay_$::clock_delays"] findITerm A]]
  incr count
  set top [top_register_mean]
}
puts [format "clock: top registers delayed by %d buffers to %.1f ps" $count $top]

dict for {branch entry} $::env(TRUNK_BALANCE) {
  lassign $entry probe insertion lead
  if {$lead eq ""} {
    set lead 0
  }
  set goal [expr {$latest - $lead}]
  set target [[$block findInst clock_branch_$branch] findITerm A]
  set arrival [branch_arrival $probe $insertion]
  set count 0
  while {$count < $::env(TRUNK_DELAY_MAX) && $arrival < $goal - 10} {
    add_delay "clock_branch_delay_[incr ::clock_delays]" [list $target]
    incr count
    set arrival [branch_arrival $probe $insertion]
  }
  puts [format "clock: %s branch delayed by %d buffers to %.1f ps against %.1f ps (a lead of %s ps)" $branch $count \
    $arrival $goal $lead]
  if {$arrival < $goal - 40} {
    error "clock: the $branch branch stays more than 40 ps early"
  }
}
