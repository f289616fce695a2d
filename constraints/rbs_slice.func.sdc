# rbs_slice functional mode

# Clock
create_clock -name core_clk -period 938 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Hold scan_en at 0 so that every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode at 0 so that the corner-turn clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Transition limits
set_max_transition 110 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs, which have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Keep 30% of the period for each port path inside the slice
set port_delay [expr {0.7 * 938}]

# Lanes
set lane_inputs [get_ports {lane_valid[*] lane_data[*]}]
set lane_outputs [get_ports {lane_ready[*]}]
set_input_delay {*}$core_arrival -max $port_delay $lane_inputs
set_input_delay {*}$core_arrival -min 0 $lane_inputs
set_output_delay {*}$core_arrival -max $port_delay $lane_outputs
set_output_delay {*}$core_arrival -min 0 $lane_outputs

# Records to the pack
set record_inputs [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*] rec_tag[*] rec_last}]
set_input_delay {*}$core_arrival -max $port_delay $record_inputs
set_input_delay {*}$core_arrival -min 0 $record_inputs
set_output_delay {*}$core_arrival -max $port_delay $record_outputs
set_output_delay {*}$core_arrival -min 0 $record_outputs

# Capture control and fill status
set capture_inputs [get_ports {cap_valid cap_lane[*] cap_index[*] cap_entry[*] cap_open cap_start cap_step[*] cap_half
    cap_end cap_abort cap_drain cap_drain_steps[*]}]
set fill_outputs [get_ports {fill_done[*] fill_crc_err[*] fill_drain_busy}]
set_input_delay {*}$core_arrival -max $port_delay $capture_inputs
set_input_delay {*}$core_arrival -min 0 $capture_inputs
set_output_delay {*}$core_arrival -max $port_delay $fill_outputs
set_output_delay {*}$core_arrival -min 0 $fill_outputs

# Register bus
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_arrival -max $port_delay $register_inputs
set_input_delay {*}$core_arrival -min 0 $register_inputs
set_output_delay {*}$core_arrival -max $port_delay $register_outputs
set_output_delay {*}$core_arrival -min 0 $register_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_arrival -max $port_delay $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max $port_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

# Find the first stage of the core reset synchronizer
set core_reset_first_stage [get_pins -of_objects [get_cells -hierarchical *rst_sync*first_stage*] -filter "name == D"]
if {[llength $core_reset_first_stage] != 1} {
    error "expected one first stage flop of a reset synchronizer, found [llength $core_reset_first_stage]"
}

# Core reset
# core_rst_n is asynchronous to core_clk and reaches only the slice's own synchronizer, so that path is
# bounded by one core period and takes no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first_stage
