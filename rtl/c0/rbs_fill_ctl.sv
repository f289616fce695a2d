// Fill control
module rbs_fill_ctl
  import rbs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        cap_start,
  input  logic [4:0]                                  cap_step,
  input  logic                                        cap_half,
  input  logic [LANES_PER_SLICE-1:0]                  row_request,
  input  logic [LANES_PER_SLICE-1:0][1:0]             row_pair,
  input  logic [LANES_PER_SLICE-1:0][2*LANE_WIDTH-1:0] row_data,
  output logic [LANES_PER_SLICE-1:0]                  row_grant,
  input  logic [7:0]                                  drain_read,
  input  logic [7:0]                                  drain_addr,
  output logic [7:0]                                  sram_ce,
  output logic [7:0]                                  sram_we,
  output logic [7:0][7:0]                             sram_addr,
  output logic [7:0][2*LANE_WIDTH-1:0]                sram_wdata
);

  localparam int BANKS = LANES_PER_SLICE / 2;

  logic             fill_half;
  logic [4:0]       fill_step;
  logic [BANKS-1:0] turn;

  // step and half of the fill
  always_ff @(posedge clk) begin
    if (cap_start) begin
      fill_half <= cap_half;
      fill_step <= cap_step;
    end
  end

  // Alternate the two lanes of a bank every cycle. A lane holds its request until
  // granted, which takes at most two cycles, and makes at most one in four cycles,
  // so none is lost. Each bank has its own copy of the turn register, because one
  // register would select all 256 bits of write data and miss the 833 ps clock.
  // Synthesis must keep the copies apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= ~turn;
    end
  end

  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0][7:0]              bank_addr;
  logic [BANKS-1:0][2*LANE_WIDTH-1:0] bank_data;

  // bank write ports
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign row_grant[2*k] = row_request[2*k] & ~turn[k];
    assign row_grant[2*k+1] = row_request[2*k+1] & turn[k];
    assign bank_write[k] = row_grant[2*k] | row_grant[2*k+1];
    assign bank_addr[k] = {fill_step, turn[k], turn[k] ? row_pair[2*k+1] : row_pair[2*k]};
    assign bank_data[k] = turn[k] ? row_data[2*k+1] : row_data[2*k];
  end

  // SRAM pins of both halves
  for (genvar i = 0; i < 2 * BANKS; i++) begin : g_sram_pins
    logic write;
    assign write = bank_write[i % BANKS] & (fill_half == 1'(i / BANKS));
    assign sram_ce[i] = write | drain_read[i];
    assign sram_we[i] = write;
    assign sram_addr[i] = write ? bank_addr[i % BANKS] : drain_addr;
    assign sram_wdata[i] = bank_data[i % BANKS];

    // the drain and the fill never share a half
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && drain_read[i]));
  end

endmodule
