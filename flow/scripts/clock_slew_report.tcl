# Clock pin slew of a routed layout, on OpenROAD's extraction of its DEF
#
# Called by the routed clock net repair of the top (ROUTED_CLOCK_TCL), in an OpenROAD
# session of its own, with the LEF and Liberty files, the DEF, the constraints, the
# bound and the report to write in the environment. The via cuts count at the
# resistances that the platform's RC settings give them (SET_RC_TCL, in kilohms),
# which the DEF does not carry. With them, this extraction read the clock pins of the
# A0 top of 62f4a80 as the sign-off's did: 61.5 ps at SS at the far end of the 116 um
# net from clkbuf_1_0_0_top_gate_clock to its one load, against the 60 ps clock limit,
# where it read 58.0 ps without them and the routed repair's own extraction 48.2 ps
# (run 27).
# The report has one line for each clock input pin over the bound: net, pin and
# slew in ps at the corner of the Liberty files read.

foreach lef $::env(TOP_EXTRACT_LEFS) {
  read_lef $lef
}
foreach library $::env(CLOCK_SLEW_LIBS) {
  read_liberty $library
}
read_def $::env(CLOCK_SLEW_DEF)

# the platform's via resistances, per cut
set tech [ord::get_db_tech]
set cuts 0
set stream [open $::env(SET_RC_TCL)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "clock slew: $::env(SET_RC_TCL) names the via layer $name, which the technology does not have"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "clock slew: $::env(SET_RC_TCL) gives no via resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
# The timer takes the extracted wires from a SPEF, as the sign-off's does.
set spef [file rootname $::env(CLOCK_SLEW_DEF)].spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(CLOCK_SLEW_REPORT) w]
set nets 0
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(ROUTED_CLOCK_SLEW)} {
      puts $report [format "%s %s %.2f" [$net getName] [get_full_name $pin] $slew]
    }
  }
}
close $report
if {$nets == 0} {
  error "clock slew: the DEF has no clock net"
}
puts [format "clock slew: %d clock nets, worst input pin %.2f ps" $nets $worst]
