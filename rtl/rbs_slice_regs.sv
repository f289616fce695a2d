// Slice registers
module rbs_slice_regs
  import rbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [7:0]                 reg_addr,
  input  logic [7:0]                 reg_wdata,
  output logic                       reg_ack,
  output logic [REG_DATA_WIDTH-1:0]  reg_rdata,
  input  logic [LANES_PER_SLICE-1:0] lane_done,
  input  logic [LANES_PER_SLICE-1:0] crc_event,
  input  logic [LANES_PER_SLICE-1:0] overrun_event,
  input  logic [LANES_PER_SLICE-1:0] discard_event,
  input  logic                       cap_abort,
  input  logic                       drain_busy,
  output logic [LANES_PER_SLICE-1:0] lane_enable,
  output logic [7:0]                 frame_last
);

  localparam int L = LANES_PER_SLICE;

  localparam logic [7:0] LANE_EN = 8'h00;
  localparam logic [7:0] FRAME_LAST = 8'h01;
  localparam logic [7:0] LANE_DONE = 8'h02;
  localparam logic [7:0] CRC_ERR = 8'h03;
  localparam logic [7:0] OVERRUN = 8'h04;
  localparam logic [7:0] FAILED = 8'h05;
  localparam logic [7:0] DRAIN = 8'h06;
  localparam logic [7:0] DISCARD = 8'h07;
  localparam logic [7:0] LANE_EN_SET = 8'h08;
  localparam logic [7:0] LANE_EN_CLR = 8'h09;

  logic                      request;
  logic                      write;
  logic [7:0]                address;
  logic [7:0]                wdata;

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_we;
    address <= reg_addr;
    wdata <= reg_wdata;
  end

  logic [L-1:0] stopped;
  logic [L-1:0] crc_error;
  logic [L-1:0] overrun;
  logic [L-1:0] failed;
  logic [L-1:0] discard;
  logic [L-1:0] enable_base;
  logic [L-1:0] enable_set;
  logic [L-1:0] enable_clear;

  logic write_enable;
  logic write_set;
  logic write_clear;
  logic write_frame;
  logic clear_crc;
  logic clear_overrun;
  logic clear_failed;
  logic clear_discard;

  // write strobes
  assign write_enable = request && write && address == LANE_EN;
  assign write_set = request && write && address == LANE_EN_SET;
  assign write_clear = request && write && address == LANE_EN_CLR;
  assign write_frame = request && write && address == FRAME_LAST;
  assign clear_crc = request && write && address == CRC_ERR;
  assign clear_overrun = request && write && address == OVERRUN;
  assign clear_failed = request && write && address == FAILED;
  assign clear_discard = request && write && address == DISCARD;

  // lanes stopped by the timeout
  assign stopped = {L{cap_abort}} & lane_enable & ~lane_done;

  // enables and frame length
  assign enable_base = write_enable ? wdata[L-1:0] : lane_enable;
  assign enable_set = {L{write_set}} & wdata[L-1:0];
  assign enable_clear = {L{write_clear}} & wdata[L-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      frame_last <= 8'd63;
    end else begin
      lane_enable <= (enable_base | enable_set) & ~enable_clear & ~stopped;
      if (write_frame) begin
        frame_last <= wdata[7:0];
      end
    end
  end

  // Clear each flag on a write of 1, unless an event arrives in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error <= '0;
      overrun <= '0;
      failed <= '0;
      discard <= '0;
    end else begin
      crc_error <= (crc_error & ~({L{clear_crc}} & wdata[L-1:0])) | crc_event;
      overrun <= (overrun & ~({L{clear_overrun}} & wdata[L-1:0])) | overrun_event;
      failed <= (failed & ~({L{clear_failed}} & wdata[L-1:0])) | stopped;
      discard <= (discard & ~({L{clear_discard}} & wdata[L-1:0])) | discard_event;
    end
  end

  // read data and acknowledge
  // Every register fits in bits 7:0, so only those bits have a read register.
  logic [7:0] read_value;
  logic [7:0] read_data;

  always_comb begin
    read_value = '0;
    case (address)
      LANE_EN: read_value[L-1:0] = lane_enable;
      FRAME_LAST: read_value = frame_last;
      LANE_DONE: read_value[L-1:0] = lane_done;
      CRC_ERR: read_value[L-1:0] = crc_error;
      OVERRUN: read_value[L-1:0] = overrun;
      FAILED: read_value[L-1:0] = failed;
      DRAIN: read_value[0] = drain_busy;
      DISCARD: read_value[L-1:0] = discard;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      read_data <= '0;
    end else begin
      reg_ack <= request;
      read_data <= (request && !write) ? read_value : '0;
    end
  end

  assign reg_rdata = {{(REG_DATA_WIDTH - 8){1'b0}}, read_data};

endmodule
