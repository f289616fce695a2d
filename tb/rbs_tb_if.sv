// Lislethread-RBS testbench interface
`timescale 1ns/1ps

interface rbs_tb_if;

  // Ports of rbs_top
  logic          core_clk;
  logic          step_clk;
  logic          core_rst_n;
  logic          step_rst_n;
  logic [31:0]   lane_valid;
  logic [1023:0] lane_data;
  logic [31:0]   lane_ready;
  logic          trace_valid;
  logic [27:0]   trace_addr;
  logic [15:0]   trace_strb;
  logic [511:0]  trace_data;
  logic          trace_ready;
  logic          cfg_in_valid;
  logic [31:0]   cfg_in_data;
  logic          cfg_in_ready;
  logic          cfg_out_valid;
  logic [31:0]   cfg_out_data;
  logic          cfg_out_ready;
  logic          host_in_valid;
  logic [511:0]  host_in_data;
  logic          host_in_ready;
  logic          host_out_valid;
  logic [511:0]  host_out_data;
  logic          host_out_ready;
  logic          step_stop;
  logic          step_done;

  // Reset windows, kept by the monitor. Edges count from 1 at the first rising edge after a port change, and the
  // ports mean nothing until the first reset of their domain has ended.
  logic          core_started;
  logic          step_started;
  logic          core_in_reset;
  logic          step_window;
  int            core_after_fall;
  int            core_after_rise;
  longint        core_rise_cycle;
  realtime       last_core_edge;
  realtime       last_step_edge;

endinterface
