# Worst setup slack of each class of paths

# classes of each level, the first whose pattern matches "start -> end" wins
set classes [dict create]
dict set classes rbs_slice {
  {lane inputs} {^lane_(valid|data)}
  {lane ready} {-> lane_ready}
  {CRC} {-> g_lane\[[0-9]+\]\.u_lane\.crc}
  {lane receiver} {g_lane}
  {SRAM reads} {^u_sram}
  {fill} {u_fill|-> u_sram}
  {record bus} {rec_|u_rec_skid}
  {corner-turn} {u_corner_turn}
  {drain} {u_drain}
  {register bus} {reg_|u_regs}
  {capture and fill ports} {cap_|fill_}
}
dict set classes rbs_pack {
  {record bus} {^rec|-> rec}
  {trace outputs} {-> trace_|^trace_ready}
  {compactor} {u_compactor}
  {beat FIFO} {u_beat_fifo}
  {map lookup} {u_map_lookup}
  {frame walker} {u_frame_walker}
  {capture and fill ports} {cap[0-9]|fill[0-9]}
  {register bus} {reg_|request_}
}
dict set classes rbs_top {
  {lane inputs} {^lane_(valid|data)}
  {lane ready} {-> lane_ready}
  {trace outputs} {-> trace_|^trace_ready}
  {pass-through} {host_|u_host_pipe}
  {configuration} {cfg_|u_cfg_port}
  {record bus} {u_slice[0-9]/rec_.* -> u_pack/|u_pack/rec.* -> u_slice}
  {top channels} {^u_(slice[0-9]|pack)/.* -> u_(slice[0-9]|pack)/}
  {register bus} {reg_}
}

set design $::env(DESIGN_NAME)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
# The placed design is timed with ideal clocks and estimated wires, a routed one
# with its tree and the extracted wires that CLASS_SPEF names.
if {$::env(CLASS_STAGE) eq "place"} {
  read_db $::env(RESULTS_DIR)/3_place.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(TIMING_SDC)
  estimate_parasitics -placement
} else {
  read_db $::env(CLASS_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(CLASS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# collect every endpoint within the window of the period
set window $::env(CLASS_WINDOW_PS)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
puts "classes: [llength $paths] endpoints within $window ps of failing"

# sort each into its class
set worst [dict create]
set failing [dict create]
set count [dict create]
set example [dict create]
set class_names [concat [dict keys [dict get $classes $design]] other]
foreach name $class_names {
  dict set failing $name 0
  dict set count $name 0
}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class other
  foreach {name pattern} [dict get $classes $design] {
    if {[regexp -- $pattern "$start -> $end"]} {
      set class $name
      break
    }
  }
  dict incr count $class
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start -> $end"
  }
}

# write one line for each class
set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-24s %10s %9s %9s  %s" class "worst ps" failing "in window" "worst path"]
foreach name $class_names {
  if {[dict exists $worst $name]} {
    set line [format "%-24s %10.1f %9d %9d  %s" $name [dict get $worst $name] [dict get $failing $name] \
      [dict get $count $name] [dict get $example $name]]
  } else {
    set line [format "%-24s %10s %9d %9d" $name ">$window" 0 0]
  }
  puts $report $line
  puts "classes: $line"
}
close $report
