# rbs_top speed grade C0, functional mode

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name step_clk -period 4000 [get_ports step_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en at 0 so that every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode at 0 so that the clock gates inside the slices follow their own enables.
set_case_analysis 0 [get_ports scan_mode]

# Slice read data
# Every slice register is 8 bits wide, and the slice ties bits 31:8 of reg_rdata to 0. Hold those pins at 0,
# because the slice's timing view has no arcs on tied outputs and would leave them as unclocked starts.
set tied_read_data {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    for {set bit 8} {$bit < 32} {incr bit} { lappend tied_read_data $slice/reg_rdata\[$bit\] }
}
set_case_analysis 0 [get_pins $tied_read_data]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Transition limits
set_max_transition 85 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set step_arrival [at_mean_arrival step_clk]

# Lanes
set lane_inputs [get_ports {lane_valid[*] lane_data[*]}]
set lane_outputs [get_ports {lane_ready[*]}]
set_input_delay {*}$core_arrival -max 420 $lane_inputs
set_input_delay {*}$core_arrival -min 0 $lane_inputs
set_output_delay {*}$core_arrival -max 420 $lane_outputs
set_output_delay {*}$core_arrival -min 0 $lane_outputs

# Trace writes
set trace_inputs [get_ports trace_ready]
set trace_outputs [get_ports {trace_valid trace_addr[*] trace_strb[*] trace_data[*]}]
set_input_delay {*}$core_arrival -max 330 $trace_inputs
set_input_delay {*}$core_arrival -min 0 $trace_inputs
set_output_delay {*}$core_arrival -max 330 $trace_outputs
set_output_delay {*}$core_arrival -min 0 $trace_outputs

# Configuration streams
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$core_arrival -max 375 $cfg_inputs
set_input_delay {*}$core_arrival -min 0 $cfg_inputs
set_output_delay {*}$core_arrival -max 375 $cfg_outputs
set_output_delay {*}$core_arrival -min 0 $cfg_outputs

# Host pass-through
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set_input_delay {*}$core_arrival -max 470 $host_inputs
set_input_delay {*}$core_arrival -min 0 $host_inputs
set_output_delay {*}$core_arrival -max 470 $host_outputs
set_output_delay {*}$core_arrival -min 0 $host_outputs

# Scan ports, at the configuration budget
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_arrival -max 375 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 375 $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

# Step handshake
set_input_delay {*}$step_arrival -max 2000 [get_ports step_stop]
set_input_delay {*}$step_arrival -min 0 [get_ports step_stop]
set_output_delay {*}$step_arrival -max 2000 [get_ports step_done]
set_output_delay {*}$step_arrival -min 0 [get_ports step_done]

# Find the first stage of the core reset synchronizer
# The partitions hold synchronizers of the same name, which a flat netlist also finds.
set core_reset_first_stage {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_core_rst_sync*first_stage*] -filter "name == D"] {
    if {![regexp {^u_(slice[0-9]|pack)/} [get_full_name $pin]]} { lappend core_reset_first_stage $pin }
}
if {[llength $core_reset_first_stage] != 1} {
    error "expected one first stage flop in u_core_rst_sync, found [llength $core_reset_first_stage]"
}

# Core reset
# core_rst_n is asynchronous to both clocks. Its paths to the top's own synchronizer and to the reset pins of
# every partition, each of which synchronizes it again, are bounded by one core period and take no hold check.
set core_reset_ends [concat $core_reset_first_stage [get_pins {u_slice*/core_rst_n u_pack/core_rst_n}]]
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ends
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_ends

# Step reset
# step_rst_n is asynchronous to both clocks and is synchronized inside the pack, so its path to the pack's pin
# is bounded by one core period and takes no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports step_rst_n] -to [get_pins u_pack/step_rst_n]
set_false_path -hold -from [get_ports step_rst_n] -to [get_pins u_pack/step_rst_n]

# Scan chain 15 across the clocks
# The pack's last chain holds its step_clk flops. It takes the chain from u_slice2
# on core_clk, and a lockup latch on step_clk carries it on to u_slice1. scan_en
# holds every scan flop on its data input in this mode, so no register samples
# either path, and each is bounded like a crossing, by one core period, with no
# hold check.
set scan_crossings [list core_clk [get_pins {u_pack/scan_in[15]}] step_clk [get_pins {u_slice1/scan_in[15]}]]
foreach {clock pin} $scan_crossings {
    set_max_delay 833 -ignore_clock_latency -from [get_clocks $clock] -to $pin
    set_false_path -hold -from [get_clocks $clock] -to $pin
}
