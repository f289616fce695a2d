// Slice partition
module rbs_slice
  import rbs_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [LANES_PER_SLICE-1:0]          lane_valid,
  input  logic [LANES_PER_SLICE*LANE_WIDTH-1:0] lane_data,
  output logic [LANES_PER_SLICE-1:0]          lane_ready,
  output logic                                rec_valid,
  input  logic                                rec_ready,
  output logic [2*RECORD_SAMPLES-1:0]         rec_data,
  output logic [9:0]                          rec_tag,
  output logic                                rec_last,
  input  logic                                cap_valid,
  input  logic [2:0]                          cap_lane,
  input  logic [2:0]                          cap_index,
  input  logic [11:0]                         cap_entry,
  input  logic                                cap_open,
  input  logic                                cap_start,
  input  logic [4:0]                          cap_step,
  input  logic                                cap_half,
  input  logic                                cap_end,
  input  logic                                cap_abort,
  input  logic                                cap_drain,
  input  logic [5:0]                          cap_drain_steps,
  output logic [LANES_PER_SLICE-1:0]          fill_done,
  output logic [LANES_PER_SLICE-1:0]          fill_crc_err,
  output logic                                fill_drain_busy,
  input  logic                                reg_req,
  input  logic                                reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REG_ADDR_WIDTH-1:0]           reg_addr,
  input  logic [REG_DATA_WIDTH-1:0]           reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                reg_ack,
  output logic [REG_DATA_WIDTH-1:0]           reg_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int L = LANES_PER_SLICE;
  localparam int ROW_WIDTH = 2 * LANE_WIDTH;
  localparam int SRAMS = 8;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // core reset
  logic rst_n_sync;
  logic rst;

  rbs_sync #(.WIDTH(1)) u_rst_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    rst <= ~rst_n_sync;
  end

  // Gate the lane outputs and the other outputs with equal copies of rst, so that the port gates
  // need not wait for the end of the reset tree, which spans the slice.
  logic [L-1:0] lane_rst;
  logic         port_rst;

  always_ff @(posedge core_clk) begin
    lane_rst <= {L{~rst_n_sync}};
    port_rst <= ~rst_n_sync;
  end

  // capture port registers
  logic                   list_valid;
  logic [2:0]             list_lane;
  logic [2:0]             list_index;
  logic [11:0]            list_entry;
  logic                   step_open;
  logic                   step_start;
  logic [4:0]             step;
  logic                   half;
  logic                   step_end;
  logic                   step_abort;
  logic                   drain_start;
  logic [5:0]             drain_steps;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      list_valid <= 1'b0;
      step_open <= 1'b0;
      step_start <= 1'b0;
      step_end <= 1'b0;
      step_abort <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      list_valid <= cap_valid;
      step_open <= cap_open;
      step_start <= cap_start;
      step_end <= cap_end;
      step_abort <= cap_abort;
      drain_start <= cap_drain;
    end
  end

  always_ff @(posedge core_clk) begin
    list_lane <= cap_lane;
    list_index <= cap_index;
    list_entry <= cap_entry;
    step <= cap_step;
    half <= cap_half;
    drain_steps <= cap_drain_steps;
  end

  // registers
  logic [L-1:0] lane_enable;
  logic [7:0]   frame_last;
  logic [L-1:0] lane_done;
  logic [L-1:0] lane_crc_error;
  logic [L-1:0] crc_event;
  logic [L-1:0] overrun_event;
  logic [L-1:0] discard_event;
  logic         drain_busy;
  logic         ack;

  rbs_slice_regs u_regs (
    .clk(core_clk),
    .rst(rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr[7:0]),
    .reg_wdata(reg_wdata[7:0]),
    .reg_ack(ack),
    .reg_rdata(reg_rdata),
    .lane_done(lane_done),
    .crc_event(crc_event),
    .overrun_event(overrun_event),
    .discard_event(discard_event),
    .cap_abort(step_abort),
    .drain_busy(drain_busy),
    .lane_enable(lane_enable),
    .frame_last(frame_last)
  );

  // lane receivers
  logic [L-1:0]                ready;
  logic [L-1:0]                row_request;
  logic [L-1:0][1:0]           row_pair;
  logic [L-1:0][ROW_WIDTH-1:0] row_data;
  logic [L-1:0]                row_grant;

  for (genvar l = 0; l < L; l++) begin : g_lane
    rbs_lane_rx u_lane (
      .clk(core_clk),
      .rst(rst),
      .lane_valid(lane_valid[l]),
      .lane_data(lane_data[LANE_WIDTH*l +: LANE_WIDTH]),
      .lane_ready(ready[l]),
      .enable(lane_enable[l]),
      .frame_last(frame_last),
      .cap_open(step_open),
      .cap_start(step_start),
      .cap_end(step_end),
      .cap_abort(step_abort),
      .list_write(list_valid && list_lane == 3'(l)),
      .list_index(list_index),
      .list_entry(list_entry),
      .row_request(row_request[l]),
      .row_pair(row_pair[l]),
      .row_data(row_data[l]),
      .row_grant(row_grant[l]),
      .done(lane_done[l]),
      .crc_error(lane_crc_error[l]),
      .crc_event(crc_event[l]),
      .overrun_event(overrun_event[l]),
      .discard_event(discard_event[l])
    );
  end

  // fill and SRAMs
  logic [SRAMS-1:0]                drain_read;
  logic [7:0]                      drain_addr;
  logic [SRAMS-1:0]                sram_ce;
  logic [SRAMS-1:0]                sram_we;
  logic [SRAMS-1:0][7:0]           sram_addr;
  logic [SRAMS-1:0][ROW_WIDTH-1:0] sram_wdata;
  logic [SRAMS-1:0][ROW_WIDTH-1:0] sram_rdata;

  rbs_fill_ctl u_fill (
    .clk(core_clk),
    .rst(rst),
    .cap_start(step_start),
    .cap_step(step),
    .cap_half(half),
    .row_request(row_request),
    .row_pair(row_pair),
    .row_data(row_data),
    .row_grant(row_grant),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata)
  );

  // The floorplan finds SRAM k of half h as u_sram[4h+k].
  rbs_sram_256x64 u_sram [SRAMS-1:0] (
    .clk(core_clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // drain and corner-turn
  logic                 row_valid;
  logic [ROW_WIDTH-1:0] queue_row;
  logic                 row_take;
  logic                 turn_valid;
  logic                 turn_ready;
  logic [ROW_WIDTH-1:0] turn_data;
  logic [9:0]           turn_tag;
  logic                 turn_last;

  rbs_drain_ctl u_drain (
    .clk(core_clk),
    .rst(rst),
    .cap_drain(drain_start),
    .cap_half(half),
    .cap_drain_steps(drain_steps),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .sram_rdata(sram_rdata),
    .row_valid(row_valid),
    .row_data(queue_row),
    .row_take(row_take),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_last(rec_last),
    .busy(drain_busy)
  );

  rbs_corner_turn u_corner_turn (
    .clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .start(drain_start),
    .row_valid(row_valid),
    .row_data(queue_row),
    .row_take(row_take),
    .out_valid(turn_valid),
    .out_ready(turn_ready),
    .out_data(turn_data),
    .out_tag(turn_tag),
    .out_last(turn_last)
  );

  // record output
  rbs_skid #(.WIDTH(ROW_WIDTH + 10 + 1)) u_rec_skid (
    .clk(core_clk),
    .rst(rst),
    .test_enable(scan_mode),
    .in_valid(turn_valid),
    .in_ready(turn_ready),
    .in_data({turn_last, turn_tag, turn_data}),
    .out_valid(rec_valid),
    .out_ready(rec_ready),
    .out_data({rec_last, rec_tag, rec_data})
  );

  // status outputs
  assign lane_ready = ready & ~lane_rst;
  assign reg_ack = ack & ~port_rst;
  // A lane whose enable has fallen reads done at once, as the timeout does not stop it.
  assign fill_done = (lane_done | ~lane_enable) & {L{~port_rst}};
  assign fill_crc_err = lane_crc_error & {L{~port_rst}};
  assign fill_drain_busy = drain_busy & ~port_rst;

endmodule
