# Clock nets routed first and near their shortest, speed grade C0
#
# The C0 pack's clock net clknet_0__10032_ joins the root of a clock gate's subtree at
# (114, 2) um to two leaf buffers 20 and 24 um away along the south edge, below the beat
# FIFO. Routing took it over the FIFO to y = 71 um and back, about 200 um of wire: 119 ps
# at SS against the 60 ps clock limit, and the gate's registers the latest of the tree
# (run 22, attempt 17). The eleventh C0 top's worst clock pin, 113.7 ps at SS, ended a
# leg of 65 um from the configuration region into the west channel that routing took
# over slice 0 to y = 451 um, about 210 um. Each clock net is given a greatest length of
# twice the half perimeter of its pins, and 10 um, so that the routers take it first and
# give way last.

# the level's own hook first
if {[info exists ::env(LEVEL_PRE_GLOBAL_ROUTE_TCL)] && $::env(LEVEL_PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(LEVEL_PRE_GLOBAL_ROUTE_TCL)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set bounded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  set_net_routing -max_length [format %.1f [expr {2 * $half + 10}]] \
    [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  incr bounded
}
puts "clock: $bounded clock nets routed within twice their half perimeter and 10 um"
