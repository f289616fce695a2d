# rbs_pack speed grade C0, functional mode

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name step_clk -period 4000 [get_ports step_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en at 0 so that every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode at its functional value of 0, so that the skids' clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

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

# Derate the SRAMs, which have only a typical view
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set step_arrival [at_mean_arrival step_clk]

# Keep 30% of the period for each port path inside the pack
set core_port_delay [expr {0.7 * 833}]
set step_port_delay [expr {0.7 * 4000}]

# Records from the slices
# The record valid reaches the skids' clock gates, which are clocked about 110 ps
# before the registers, so the pack takes 40% of the period on these ports. The
# slice keeps 30% for its side and the top wire between them the remaining 30%.
set record_port_delay [expr {0.6 * 833}]
set record_inputs [get_ports {rec*_valid rec*_data[*] rec*_tag[*] rec*_last}]
set record_outputs [get_ports {rec*_ready}]
set_input_delay {*}$core_arrival -max $record_port_delay $record_inputs
set_input_delay {*}$core_arrival -min 0 $record_inputs
set_output_delay {*}$core_arrival -max $record_port_delay $record_outputs
set_output_delay {*}$core_arrival -min 0 $record_outputs

# Capture control and fill status
set fill_inputs [get_ports {fill*_done[*] fill*_crc_err[*] fill*_drain_busy}]
set capture_outputs [get_ports {cap*_valid cap*_lane[*] cap*_index[*] cap*_entry[*] cap*_open cap*_start cap*_step[*]
    cap*_half cap*_end cap*_abort cap*_drain cap*_drain_steps[*]}]
set_input_delay {*}$core_arrival -max $core_port_delay $fill_inputs
set_input_delay {*}$core_arrival -min 0 $fill_inputs
set_output_delay {*}$core_arrival -max $core_port_delay $capture_outputs
set_output_delay {*}$core_arrival -min 0 $capture_outputs

# Trace writes
# The trace pins face the die's east edge, so they take the top port's 330 ps and 50 ps for the
# top's port buffer and channel wire, not the 70% of a path between partitions.
set trace_port_delay 380
set trace_inputs [get_ports trace_ready]
set trace_outputs [get_ports {trace_valid trace_addr[*] trace_strb[*] trace_data[*]}]
set_input_delay {*}$core_arrival -max $trace_port_delay $trace_inputs
set_input_delay {*}$core_arrival -min 0 $trace_inputs
set_output_delay {*}$core_arrival -max $trace_port_delay $trace_outputs
set_output_delay {*}$core_arrival -min 0 $trace_outputs

# Register bus
# The register bus inputs keep 40% of the period inside the pack, since with their minimum
# delay of 0 they take up to 145 ps of hold delay at SS, and the top's side of these paths
# kept at least 200 ps of setup slack at SS in flat timing of the C0 top (run 20).
set register_port_delay [expr {0.6 * [get_property [get_clocks core_clk] period]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_arrival -max $register_port_delay $register_inputs
set_input_delay {*}$core_arrival -min 0 $register_inputs
set_output_delay {*}$core_arrival -max $core_port_delay $register_outputs
set_output_delay {*}$core_arrival -min 0 $register_outputs

# Scan ports
# Chain 15 holds the step_clk flops alone, so its ports are timed on step_clk.
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max $core_port_delay $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max $core_port_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs
set_input_delay {*}$step_arrival -max $step_port_delay [get_ports {scan_in[15]}]
set_input_delay {*}$step_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$step_arrival -max $step_port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$step_arrival -min 0 [get_ports {scan_out[15]}]

# Step handshake
set_input_delay {*}$step_arrival -max $step_port_delay [get_ports step_stop]
set_input_delay {*}$step_arrival -min 0 [get_ports step_stop]
set_output_delay {*}$step_arrival -max $step_port_delay [get_ports step_done]
set_output_delay {*}$step_arrival -min 0 [get_ports step_done]

# Find a synchronizer's first stage by its instance name. Only the D pin is named, so that the scan path
# into SI keeps its hold check in shift.
proc first_stage_data {instance} {
    set pins [get_pins -of_objects [get_cells -hierarchical *${instance}*first_stage*] -filter "name == D"]
    if {[llength $pins] != 1} {
        error "expected one first stage flop in $instance, found [llength $pins]"
    }
    return $pins
}

# Step request into the core domain
# The step-side copy of step_stop reaches core_clk only through u_stop_sync, so its path into the first stage
# is bounded by one core period and takes no hold check.
set stop_first_stage [first_stage_data u_stop_sync]
set_max_delay 833 -ignore_clock_latency -from [get_clocks step_clk] -to $stop_first_stage
set_false_path -hold -from [get_clocks step_clk] -to $stop_first_stage

# Walker's done into the step domain
# The walker's done bit reaches step_clk only through u_done_sync, so its path into the first stage is bounded
# by one core period and takes no hold check.
set done_first_stage [first_stage_data u_done_sync]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to $done_first_stage
set_false_path -hold -from [get_clocks core_clk] -to $done_first_stage

# Core reset
# core_rst_n is asynchronous to both clocks and reaches only u_core_rst_sync, so that path is bounded by one
# core period and takes no hold check.
set core_reset_first_stage [first_stage_data u_core_rst_sync]
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first_stage

# Step reset
# step_rst_n is asynchronous to both clocks and reaches only u_step_rst_sync, so that path is bounded by one
# core period and takes no hold check.
set step_reset_first_stage [first_stage_data u_step_rst_sync]
set_max_delay 833 -ignore_clock_latency -from [get_ports step_rst_n] -to $step_reset_first_stage
set_false_path -hold -from [get_ports step_rst_n] -to $step_reset_first_stage
