// Trace beat FIFO
module rbs_beat_fifo
  import rbs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                port_rst,
  input  logic [SLICES-1:0]                   beat_valid,
  input  logic [SLICES-1:0][8:0]              beat_window,
  input  logic [SLICES-1:0][BEAT_RECORDS-1:0] beat_strobe,
  input  logic [SLICES-1:0][BEAT_WIDTH-1:0]   beat_data,
  output logic [SLICES-1:0]                   beat_take,
  output logic                                empty,
  input  logic [6:0]                          drain_seq,
  output logic                                trace_valid,
  output logic [TRACE_ADDR_WIDTH-1:0]         trace_addr,
  output logic [BEAT_RECORDS-1:0]             trace_strb,
  output logic [BEAT_WIDTH-1:0]               trace_data,
  input  logic                                trace_ready,
  input  logic                                cfg_req,
  input  logic                                cfg_we,
  input  logic [11:0]                         cfg_wdata,
  output logic                                cfg_ack,
  output logic [31:0]                         cfg_rdata
);

  localparam int DEPTH = 64;
  localparam int HALF_WIDTH = BEAT_WIDTH / 2;
  localparam int TAG_WIDTH = 7 + 9 + BEAT_RECORDS;
  localparam int LANE_INDEX_WIDTH = $clog2(SLICES);

  logic       odd_cycle;
  logic [5:0] write_addr;
  logic [5:0] read_addr;
  logic [5:0] next_read_addr;
  logic [6:0] count;
  logic       full;
  logic       ready_beats;

  logic [LANE_INDEX_WIDTH-1:0] last_lane;
  logic [LANE_INDEX_WIDTH-1:0] candidate;
  logic [LANE_INDEX_WIDTH-1:0] grant_lane;
  logic                        grant;
  logic                        second_half;
  logic [LANE_INDEX_WIDTH-1:0] data_lane;
  logic [BEAT_WIDTH-1:0]       write_data;
  logic [TAG_WIDTH-1:0]        tag_queue [DEPTH];
  logic [TAG_WIDTH-1:0]        read_tag;

  logic        read_issue;
  logic        read_low;
  logic        land;
  logic        land_high;
  logic        out_valid;
  logic [11:0] trace_base;

  logic                  low_ce;
  logic                  low_we;
  logic [5:0]            low_addr;
  logic [HALF_WIDTH-1:0] low_rdata;
  logic                  high_ce;
  logic                  high_we;
  logic [5:0]            high_addr;
  logic [HALF_WIDTH-1:0] high_rdata;

  // track the cycle parity
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // take the next lane in turn
  always_comb begin
    grant_lane = last_lane;
    grant = 1'b0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      candidate = last_lane + LANE_INDEX_WIDTH'(unsigned'(offset));
      if (beat_valid[candidate]) begin
        grant_lane = candidate;
        grant = ~second_half & ~full;
      end
    end
  end

  // Start a beat in either cycle parity, with the half that the parity allows going first. A lane
  // that closes one beat in 8 cycles then waits for at most three other beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
      second_half <= 1'b0;
    end else begin
      if (grant) begin
        last_lane <= grant_lane;
      end
      second_half <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      tag_queue[write_addr] <= {drain_seq, beat_window[grant_lane], beat_strobe[grant_lane]};
    end
  end

  assign data_lane = second_half ? last_lane : grant_lane;
  assign write_data = beat_data[data_lane];

  // release the lane with its second half
  always_comb begin
    beat_take = '0;
    beat_take[last_lane] = second_half;
  end

  // Advance the read side a cycle after a beat lands, so that trace_ready only reaches the output
  // register and the landing flags.
  assign full = count == 7'(DEPTH);
  assign empty = (count == '0) & ~out_valid;
  assign ready_beats = count > 7'(second_half) + 7'(land_high);
  assign next_read_addr = read_addr + 6'(land_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_addr <= '0;
      read_addr <= '0;
    end else begin
      count <= count + 7'(grant) - 7'(land_high);
      if (second_half) begin
        write_addr <= write_addr + 6'd1;
      end
      read_addr <= next_read_addr;
    end
  end

  // Read SRAM 0 in odd cycles and SRAM 1 in the even cycle after. A beat that finds the output
  // register still full is dropped and read again, because the macros' read data does not hold.
  assign read_issue = odd_cycle & ready_beats;
  assign land = read_low & (~out_valid | trace_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_low <= 1'b0;
      land_high <= 1'b0;
    end else begin
      read_low <= read_issue;
      land_high <= land;
    end
  end

  // drive the beat memories
  assign low_ce = odd_cycle ? read_issue : (grant | second_half);
  assign low_we = ~odd_cycle & (grant | second_half);
  assign low_addr = odd_cycle ? next_read_addr : write_addr;
  assign high_ce = odd_cycle ? (grant | second_half) : read_low;
  assign high_we = odd_cycle & (grant | second_half);
  assign high_addr = odd_cycle ? write_addr : read_addr;

  rbs_sram_64x256 u_fifo_low (
    .clk(clk),
    .ce(low_ce),
    .we(low_we),
    .addr(low_addr),
    .wdata(write_data[HALF_WIDTH-1:0]),
    .rdata(low_rdata)
  );

  rbs_sram_64x256 u_fifo_high (
    .clk(clk),
    .ce(high_ce),
    .we(high_we),
    .addr(high_addr),
    .wdata(write_data[BEAT_WIDTH-1:HALF_WIDTH]),
    .rdata(high_rdata)
  );

  // Read the tag queue with the low half, so that its wide mux stays off the trace_ready path.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_tag <= tag_queue[next_read_addr];
    end
  end

  // load the trace output register

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (land_high) begin
      out_valid <= 1'b1;
    end else if (trace_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      trace_data[HALF_WIDTH-1:0] <= low_rdata;
      trace_addr <= {trace_base, read_tag[TAG_WIDTH-1:BEAT_RECORDS]};
      trace_strb <= read_tag[BEAT_RECORDS-1:0];
    end
    if (land_high) begin
      trace_data[BEAT_WIDTH-1:HALF_WIDTH] <= high_rdata;
    end
  end

  assign trace_valid = out_valid & ~port_rst;

  // hold TRACE_BASE
  always_ff @(posedge clk) begin
    if (rst) begin
      trace_base <= '0;
    end else if (cfg_req && cfg_we) begin
      trace_base <= cfg_wdata;
    end
  end

  assign cfg_ack = cfg_req;
  assign cfg_rdata = (cfg_req && !cfg_we) ? {20'd0, trace_base} : '0;

  // check invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !land_high || !out_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 7'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_low && odd_cycle));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_issue && !odd_cycle));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !second_half || beat_valid[last_lane]);

endmodule
