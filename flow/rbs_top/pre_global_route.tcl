# Global route settings of the top

# Leave hold to the clock tree and routed repairs. On the clock wires that global
# routing estimates, the hold repair went on to add 1,939 buffers after its 55
# endpoints had met, and the routed layout showed those paths 40 to 80 ps over
# their hold margin at FF. The repair after detailed routing, on extracted wires,
# mends what this leaves.
set ::env(HOLD_SLACK_MARGIN) -1000
