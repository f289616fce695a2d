# Tool command lines

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Every run takes at most this many threads, and always the same number, so that
# placement repeats exactly from one run to the next.
THREADS := 8

SYNTH_EXE := gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
SIM_EXE := poppy

# synthesis by the team's script, settings from the environment
SYNTH_CMD = TMPDIR=/tmp $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl

# notes and warnings of a synthesis log, without the file stamps
SYNTH_LOG_SUMMARY = grep -E '^(Note|Warning|ERROR)' $(1) | grep -v 'BASE-00[89]' || true

# the stock flow takes the router in place of OpenROAD
ROUTER_FLOW_VARS = OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)

# The stock flow repairs nothing after detailed routing, and the extracted clock tree
# moves hold by some ps from global routing. The router's own repair on extracted
# wires runs after detailed routing.
ROUTED_REPAIR_VARS = POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)post_route.tcl)

# equivalence of a netlist against the RTL
EQUIV_CMD = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(TOOLS_DIR)equivalence.sh

# simulation of the testbench, compiled and run at once
SIM_CMD = $(SIM_EXE) sim

# pictures of a layout, from its DEF, in a session without a display
IMAGE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
