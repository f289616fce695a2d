// Readback scanner top level
module rbs_top
  import rbs_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             step_clk,
  input  logic                             core_rst_n,
  input  logic                             step_rst_n,
  input  logic [LANES-1:0]                 lane_valid,
  input  logic [LANES*LANE_WIDTH-1:0]      lane_data,
  output logic [LANES-1:0]                 lane_ready,
  output logic                             trace_valid,
  output logic [TRACE_ADDR_WIDTH-1:0]      trace_addr,
  output logic [BEAT_RECORDS-1:0]          trace_strb,
  output logic [BEAT_WIDTH-1:0]            trace_data,
  input  logic                             trace_ready,
  input  logic                             cfg_in_valid,
  input  logic [31:0]                      cfg_in_data,
  output logic                             cfg_in_ready,
  output logic                             cfg_out_valid,
  output logic [31:0]                      cfg_out_data,
  input  logic                             cfg_out_ready,
  input  logic                             host_in_valid,
  input  logic [BEAT_WIDTH-1:0]            host_in_data,
  output logic                             host_in_ready,
  output logic                             host_out_valid,
  output logic [BEAT_WIDTH-1:0]            host_out_data,
  input  logic                             host_out_ready,
  input  logic                             step_stop,
  output logic                             step_done,
  input  logic                             scan_en,
  input  logic                             scan_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int PARTITIONS = SLICES + 1;
  localparam int PACK = SLICES;

  logic                      core_rst_n_sync;
  logic                      rst;
  logic                      north_rst;
  logic                      south_rst;

  // record, capture and fill buses by slice
  logic [SLICES-1:0]         rec_valid;
  logic [SLICES-1:0]         rec_ready;
  logic [63:0]               rec_data [SLICES];
  logic [9:0]                rec_tag [SLICES];
  logic [SLICES-1:0]         rec_last;
  logic [SLICES-1:0]         cap_valid;
  logic [2:0]                cap_lane [SLICES];
  logic [2:0]                cap_index [SLICES];
  logic [11:0]               cap_entry [SLICES];
  logic [SLICES-1:0]         cap_open;
  logic [SLICES-1:0]         cap_start;
  logic [4:0]                cap_step [SLICES];
  logic [SLICES-1:0]         cap_half;
  logic [SLICES-1:0]         cap_end;
  logic [SLICES-1:0]         cap_abort;
  logic [SLICES-1:0]         cap_drain;
  logic [5:0]                cap_drain_steps [SLICES];
  logic [7:0]                fill_done [SLICES];
  logic [7:0]                fill_crc_err [SLICES];
  logic [SLICES-1:0]         fill_drain_busy;

  // register bus at the configuration port
  logic [PARTITIONS-1:0]                bus_req;
  logic                                 bus_we;
  logic [REG_ADDR_WIDTH-1:0]            bus_addr;
  logic [REG_DATA_WIDTH-1:0]            bus_wdata;
  logic [PARTITIONS-1:0]                bus_ack;
  logic [PARTITIONS*REG_DATA_WIDTH-1:0] bus_rdata;

  // register bus at the partitions
  logic [PARTITIONS-1:0]     part_req;
  logic [PARTITIONS-1:0]     part_we;
  logic [REG_ADDR_WIDTH-1:0] part_addr [PARTITIONS];
  logic [REG_DATA_WIDTH-1:0] part_wdata [PARTITIONS];
  logic [PARTITIONS-1:0]     part_ack;
  logic [REG_DATA_WIDTH-1:0] part_rdata [PARTITIONS];

  // The partition scan outputs stay open until the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0]    part_scan_out [PARTITIONS];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // synchronize the core reset
  rbs_sync #(
    .WIDTH(1)
  ) u_core_rst_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  // The pass-through stages take their own equal copies of the reset, one in each channel, so that
  // the gates on host_in_ready and host_out_valid sit beside their reset flop.
  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n_sync;
    north_rst <= ~core_rst_n_sync;
    south_rst <= ~core_rst_n_sync;
  end

  // pass the host link through
  rbs_host_pipe u_host_pipe (
    .clk(core_clk),
    .rst(north_rst),
    .south_rst(south_rst),
    .scan_mode(scan_mode),
    .in_valid(host_in_valid),
    .in_ready(host_in_ready),
    .in_data(host_in_data),
    .out_valid(host_out_valid),
    .out_ready(host_out_ready),
    .out_data(host_out_data)
  );

  // decode configuration packets
  rbs_cfg_port u_cfg_port (
    .clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .reg_req(bus_req),
    .reg_we(bus_we),
    .reg_addr(bus_addr),
    .reg_wdata(bus_wdata),
    .reg_ack(bus_ack),
    .reg_rdata(bus_rdata)
  );

  // Give every partition its own copy of the request and answer registers, because slices 2 and 3
  // sit about 300 um from the configuration port. Synthesis must keep the equal copies apart.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      part_req <= '0;
      bus_ack <= '0;
    end else begin
      part_req <= bus_req;
      bus_ack <= part_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_we[p] <= bus_we;
      part_addr[p] <= bus_addr;
      part_wdata[p] <= bus_wdata;
      bus_rdata[p*REG_DATA_WIDTH +: REG_DATA_WIDTH] <= part_rdata[p];
    end
  end

  // slices, north to south
  rbs_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_valid(lane_valid[7:0]),
    .lane_data(lane_data[255:0]),
    .lane_ready(lane_ready[7:0]),
    .rec_valid(rec_valid[0]),
    .rec_ready(rec_ready[0]),
    .rec_data(rec_data[0]),
    .rec_tag(rec_tag[0]),
    .rec_last(rec_last[0]),
    .cap_valid(cap_valid[0]),
    .cap_lane(cap_lane[0]),
    .cap_index(cap_index[0]),
    .cap_entry(cap_entry[0]),
    .cap_open(cap_open[0]),
    .cap_start(cap_start[0]),
    .cap_step(cap_step[0]),
    .cap_half(cap_half[0]),
    .cap_end(cap_end[0]),
    .cap_abort(cap_abort[0]),
    .cap_drain(cap_drain[0]),
    .cap_drain_steps(cap_drain_steps[0]),
    .fill_done(fill_done[0]),
    .fill_crc_err(fill_crc_err[0]),
    .fill_drain_busy(fill_drain_busy[0]),
    .reg_req(part_req[0]),
    .reg_we(part_we[0]),
    .reg_addr(part_addr[0]),
    .reg_wdata(part_wdata[0]),
    .reg_ack(part_ack[0]),
    .reg_rdata(part_rdata[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(part_scan_out[0])
  );

  rbs_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_valid(lane_valid[15:8]),
    .lane_data(lane_data[511:256]),
    .lane_ready(lane_ready[15:8]),
    .rec_valid(rec_valid[1]),
    .rec_ready(rec_ready[1]),
    .rec_data(rec_data[1]),
    .rec_tag(rec_tag[1]),
    .rec_last(rec_last[1]),
    .cap_valid(cap_valid[1]),
    .cap_lane(cap_lane[1]),
    .cap_index(cap_index[1]),
    .cap_entry(cap_entry[1]),
    .cap_open(cap_open[1]),
    .cap_start(cap_start[1]),
    .cap_step(cap_step[1]),
    .cap_half(cap_half[1]),
    .cap_end(cap_end[1]),
    .cap_abort(cap_abort[1]),
    .cap_drain(cap_drain[1]),
    .cap_drain_steps(cap_drain_steps[1]),
    .fill_done(fill_done[1]),
    .fill_crc_err(fill_crc_err[1]),
    .fill_drain_busy(fill_drain_busy[1]),
    .reg_req(part_req[1]),
    .reg_we(part_we[1]),
    .reg_addr(part_addr[1]),
    .reg_wdata(part_wdata[1]),
    .reg_ack(part_ack[1]),
    .reg_rdata(part_rdata[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(part_scan_out[1])
  );

  rbs_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_valid(lane_valid[23:16]),
    .lane_data(lane_data[767:512]),
    .lane_ready(lane_ready[23:16]),
    .rec_valid(rec_valid[2]),
    .rec_ready(rec_ready[2]),
    .rec_data(rec_data[2]),
    .rec_tag(rec_tag[2]),
    .rec_last(rec_last[2]),
    .cap_valid(cap_valid[2]),
    .cap_lane(cap_lane[2]),
    .cap_index(cap_index[2]),
    .cap_entry(cap_entry[2]),
    .cap_open(cap_open[2]),
    .cap_start(cap_start[2]),
    .cap_step(cap_step[2]),
    .cap_half(cap_half[2]),
    .cap_end(cap_end[2]),
    .cap_abort(cap_abort[2]),
    .cap_drain(cap_drain[2]),
    .cap_drain_steps(cap_drain_steps[2]),
    .fill_done(fill_done[2]),
    .fill_crc_err(fill_crc_err[2]),
    .fill_drain_busy(fill_drain_busy[2]),
    .reg_req(part_req[2]),
    .reg_we(part_we[2]),
    .reg_addr(part_addr[2]),
    .reg_wdata(part_wdata[2]),
    .reg_ack(part_ack[2]),
    .reg_rdata(part_rdata[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(part_scan_out[2])
  );

  rbs_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_valid(lane_valid[31:24]),
    .lane_data(lane_data[1023:768]),
    .lane_ready(lane_ready[31:24]),
    .rec_valid(rec_valid[3]),
    .rec_ready(rec_ready[3]),
    .rec_data(rec_data[3]),
    .rec_tag(rec_tag[3]),
    .rec_last(rec_last[3]),
    .cap_valid(cap_valid[3]),
    .cap_lane(cap_lane[3]),
    .cap_index(cap_index[3]),
    .cap_entry(cap_entry[3]),
    .cap_open(cap_open[3]),
    .cap_start(cap_start[3]),
    .cap_step(cap_step[3]),
    .cap_half(cap_half[3]),
    .cap_end(cap_end[3]),
    .cap_abort(cap_abort[3]),
    .cap_drain(cap_drain[3]),
    .cap_drain_steps(cap_drain_steps[3]),
    .fill_done(fill_done[3]),
    .fill_crc_err(fill_crc_err[3]),
    .fill_drain_busy(fill_drain_busy[3]),
    .reg_req(part_req[3]),
    .reg_we(part_we[3]),
    .reg_addr(part_addr[3]),
    .reg_wdata(part_wdata[3]),
    .reg_ack(part_ack[3]),
    .reg_rdata(part_rdata[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(part_scan_out[3])
  );

  // pack, between slices 1 and 2
  rbs_pack u_pack (
    .core_clk(core_clk),
    .step_clk(step_clk),
    .core_rst_n(core_rst_n),
    .step_rst_n(step_rst_n),
    .rec0_valid(rec_valid[0]),
    .rec0_ready(rec_ready[0]),
    .rec0_data(rec_data[0]),
    .rec0_tag(rec_tag[0]),
    .rec0_last(rec_last[0]),
    .cap0_valid(cap_valid[0]),
    .cap0_lane(cap_lane[0]),
    .cap0_index(cap_index[0]),
    .cap0_entry(cap_entry[0]),
    .cap0_open(cap_open[0]),
    .cap0_start(cap_start[0]),
    .cap0_step(cap_step[0]),
    .cap0_half(cap_half[0]),
    .cap0_end(cap_end[0]),
    .cap0_abort(cap_abort[0]),
    .cap0_drain(cap_drain[0]),
    .cap0_drain_steps(cap_drain_steps[0]),
    .fill0_done(fill_done[0]),
    .fill0_crc_err(fill_crc_err[0]),
    .fill0_drain_busy(fill_drain_busy[0]),
    .rec1_valid(rec_valid[1]),
    .rec1_ready(rec_ready[1]),
    .rec1_data(rec_data[1]),
    .rec1_tag(rec_tag[1]),
    .rec1_last(rec_last[1]),
    .cap1_valid(cap_valid[1]),
    .cap1_lane(cap_lane[1]),
    .cap1_index(cap_index[1]),
    .cap1_entry(cap_entry[1]),
    .cap1_open(cap_open[1]),
    .cap1_start(cap_start[1]),
    .cap1_step(cap_step[1]),
    .cap1_half(cap_half[1]),
    .cap1_end(cap_end[1]),
    .cap1_abort(cap_abort[1]),
    .cap1_drain(cap_drain[1]),
    .cap1_drain_steps(cap_drain_steps[1]),
    .fill1_done(fill_done[1]),
    .fill1_crc_err(fill_crc_err[1]),
    .fill1_drain_busy(fill_drain_busy[1]),
    .rec2_valid(rec_valid[2]),
    .rec2_ready(rec_ready[2]),
    .rec2_data(rec_data[2]),
    .rec2_tag(rec_tag[2]),
    .rec2_last(rec_last[2]),
    .cap2_valid(cap_valid[2]),
    .cap2_lane(cap_lane[2]),
    .cap2_index(cap_index[2]),
    .cap2_entry(cap_entry[2]),
    .cap2_open(cap_open[2]),
    .cap2_start(cap_start[2]),
    .cap2_step(cap_step[2]),
    .cap2_half(cap_half[2]),
    .cap2_end(cap_end[2]),
    .cap2_abort(cap_abort[2]),
    .cap2_drain(cap_drain[2]),
    .cap2_drain_steps(cap_drain_steps[2]),
    .fill2_done(fill_done[2]),
    .fill2_crc_err(fill_crc_err[2]),
    .fill2_drain_busy(fill_drain_busy[2]),
    .rec3_valid(rec_valid[3]),
    .rec3_ready(rec_ready[3]),
    .rec3_data(rec_data[3]),
    .rec3_tag(rec_tag[3]),
    .rec3_last(rec_last[3]),
    .cap3_valid(cap_valid[3]),
    .cap3_lane(cap_lane[3]),
    .cap3_index(cap_index[3]),
    .cap3_entry(cap_entry[3]),
    .cap3_open(cap_open[3]),
    .cap3_start(cap_start[3]),
    .cap3_step(cap_step[3]),
    .cap3_half(cap_half[3]),
    .cap3_end(cap_end[3]),
    .cap3_abort(cap_abort[3]),
    .cap3_drain(cap_drain[3]),
    .cap3_drain_steps(cap_drain_steps[3]),
    .fill3_done(fill_done[3]),
    .fill3_crc_err(fill_crc_err[3]),
    .fill3_drain_busy(fill_drain_busy[3]),
    .trace_valid(trace_valid),
    .trace_addr(trace_addr),
    .trace_strb(trace_strb),
    .trace_data(trace_data),
    .trace_ready(trace_ready),
    .step_stop(step_stop),
    .step_done(step_done),
    .reg_req(part_req[PACK]),
    .reg_we(part_we[PACK]),
    .reg_addr(part_addr[PACK]),
    .reg_wdata(part_wdata[PACK]),
    .reg_ack(part_ack[PACK]),
    .reg_rdata(part_rdata[PACK]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(part_scan_out[PACK])
  );

endmodule
