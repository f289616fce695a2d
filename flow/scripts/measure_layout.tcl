# Final layout measurements of one corner and mode

set level $::env(DESIGN_NAME)
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)

# read the corner's libraries
# At the top, each partition is read from its timing view of this corner.
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : {}}]
foreach library $::env(LIB_FILES) {
  if {$library in $partition_libs} {
    set library [regsub {_SS\.lib$} $library _$corner.lib]
  }
  read_liberty $library
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  error "the libraries do not count time in ps"
}

# read the routed layout and its wires
# The port budgets take their reference register from the clock latencies, so the
# wires are read before the constraints.
read_db $::env(MEASURE_ODB)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# write one line for each figure
set figures [open $::env(MEASURE_OUT) w]
proc figure {item value detail {where {}}} {
  if {$where eq ""} {
    set where [list $::corner $::mode]
  }
  puts $::figures [join [list $::level $item {*}$where $value $detail] \t]
  puts "measure: $item $where $value $detail"
}

proc is_macro {instance} {
  [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

# trace each clock from its sources to its sinks
# The trace goes on through buffers, inverters and the clock pins of clock gates,
# and through other cells only where the clock reaches their outputs.
set clock_pins [dict create]
set clock_nets [dict create]
set sinks 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set drivers [get_property $clock sources]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      dict set clock_pins [get_full_name $driver] $driver
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
        continue
      }
      dict set clock_nets [get_full_name $net] 1
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          dict set clock_pins [get_full_name $port] $port
        }
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        dict set clock_pins [get_full_name $pin] $pin
        set instance [get_property $pin instance]
        if {[get_property $pin is_register_clock] || [is_macro $instance]} {
          incr sinks
          continue
        }
        set cell [get_property $instance liberty_cell]
        set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
            ([get_property $cell is_clock_gate] && [get_property [get_property $pin liberty_port] is_clock])} {
          lappend next {*}$outputs
        } else {
          foreach output $outputs {
            if {[sta::is_clock $output]} {
              lappend next $output
            }
          }
        }
      }
    }
    set drivers $next
  }
}

# measure the slew at every clock pin
set worst_slew 0.0
set worst_pin none
set over 0
dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $::env(MEASURE_CLOCK_SLEW_PS)} {
    incr over
  }
}
figure clock_pins [dict size $clock_pins] "sinks=$sinks nets=[dict size $clock_nets]"
figure clock_slew [format %.1f $worst_slew] "pin=$worst_pin"
figure clock_slew_over $over "limit=$::env(MEASURE_CLOCK_SLEW_PS)"

# measure the insertion delay at every register of each clock, in func
# The latency is the late arrival of the clock edge that triggers the register,
# found in the arrival report, since a pin can see both edges of one clock and
# edges of other clocks. Macros and clock gates are left out.
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    set latencies [dict create]
    foreach edge {rise fall} sign {^ v} time [$clock waveform] {
      set edge_time [sta::time_sta_ui $time]
      set head "($name $sign) "
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set instance [get_property $pin instance]
        if {[is_macro $instance] || [get_property $instance is_clock_gate]} {
          continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set late ""
        foreach line [split $text \n] {
          if {[string first $head $line] != 0} {
            continue
          }
          foreach {match value} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $line] {
            if {$late eq "" || $value > $late} {
              set late $value
            }
          }
        }
        if {$late eq ""} {
          error "no arrival of $name at [get_full_name $pin]"
        }
        dict set latencies [get_full_name $pin] [expr {$late - $edge_time}]
      }
    }
    set count [dict size $latencies]
    figure clock_sinks $count "clock=$name"
    if {$count == 0} {
      continue
    }
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    set low [lindex $ranked 1]
    set high [lindex $ranked end]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / $count}]
    figure insertion_min [format %.1f $low] "clock=$name pin=[lindex $ranked 0]"
    figure insertion_mean [format %.1f $mean] "clock=$name"
    figure insertion_max [format %.1f $high] "clock=$name pin=[lindex $ranked end-1]"
    figure clock_skew [format %.1f [expr {$high - $low}]] "clock=$name"
  }
}

# list the drivers of data nets over the next revision's transition limit, at SS
set changes [open $::env(MEASURE_B1_LIST) w]
if {$corner eq "SS"} {
  set drivers [dict create]
  foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    if {[dict exists $clock_pins [get_full_name $pin]] || [get_property $pin slew_max] <= $::env(B1_DATA_SLEW_PS)} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
      set driver [get_property [lindex $driver 0] instance]
    } else {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {$driver eq ""} {
      error "no driver of [get_full_name $net]"
    }
    dict set drivers [get_full_name $driver] 1
  }
  foreach driver [dict keys $drivers] {
    puts $changes "driver $driver"
  }
  figure b1_slew_drivers [dict size $drivers] "over=$::env(B1_DATA_SLEW_PS)"
}

# list the hold endpoints that the next revision's uncertainty would break, at FF
if {$corner eq "FF"} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(B1_HOLD_SLACK_PS) \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $::env(B1_HOLD_SLACK_PS)} {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  foreach endpoint [dict keys $endpoints] {
    puts $changes "hold $endpoint"
  }
  figure b1_hold_endpoints [dict size $endpoints] "under=$::env(B1_HOLD_SLACK_PS)"
}
close $changes

# count the standard cells, without fillers, taps and decaps, once
if {$corner eq "SS" && $mode eq "func"} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $micron / $micron}]
  set macro_area 0.0
  set cells 0
  set cell_area 0.0
  set slvt 0
  set hold 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set macro_area [expr {$macro_area + $width * $height / $micron / $micron}]
      }
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no standard cells in the layout"
  }
  set where {- -}
  figure std_cells $cells [format "area=%.1f" $cell_area] $where
  figure utilization [format %.2f [expr {100 * $cell_area / ($core_area - $macro_area)}]] \
    [format "cells=%.1f core=%.1f macros=%.1f" $cell_area $core_area $macro_area] $where
  figure slvt_share [format %.2f [expr {100.0 * $slvt / $cells}]] "slvt=$slvt cells=$cells" $where
  figure hold_area [format %.2f [expr {100 * $hold_area / $cell_area}]] \
    [format "buffers=%d area=%.1f" $hold $hold_area] $where
}
close $figures
