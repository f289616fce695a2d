// Pack partition
module rbs_pack
  import rbs_pkg::*;
(
  input  logic                        rec0_valid,
  output logic                        rec0_ready,
  input  logic [63:0]                 rec0_data,
  input  logic [9:0]                  rec0_tag,
  input  logic                        rec0_last,
  output logic                        cap0_valid,
  output logic [2:0]                  cap0_lane,
  output logic [2:0]                  cap0_index,
  output logic [11:0]                 cap0_entry,
  output logic                        cap0_open,
  output logic                        cap0_start,
  output logic [4:0]                  cap0_step,
  output logic                        cap0_half,
  output logic                        cap0_end,
  output logic                        cap0_abort,
  output logic                        cap0_drain,
  output logic [5:0]                  cap0_drain_steps,
  input  logic [7:0]                  fill0_done,
  input  logic [7:0]                  fill0_crc_err,
  input  logic                        fill0_drain_busy,
  input  logic                        rec1_valid,
  output logic                        rec1_ready,
  input  logic [63:0]                 rec1_data,
  input  logic [9:0]                  rec1_tag,
  input  logic                        rec1_last,
  output logic                        cap1_valid,
  output logic [2:0]                  cap1_lane,
  output logic [2:0]                  cap1_index,
  output logic [11:0]                 cap1_entry,
  output logic                        cap1_open,
  output logic                        cap1_start,
  output logic [4:0]                  cap1_step,
  output logic                        cap1_half,
  output logic                        cap1_end,
  output logic                        cap1_abort,
  output logic                        cap1_drain,
  output logic [5:0]                  cap1_drain_steps,
  input  logic [7:0]                  fill1_done,
  input  logic [7:0]                  fill1_crc_err,
  input  logic                        fill1_drain_busy,
  input  logic                        rec2_valid,
  output logic                        rec2_ready,
  input  logic [63:0]                 rec2_data,
  input  logic [9:0]                  rec2_tag,
  input  logic                        rec2_last,
  output logic                        cap2_valid,
  output logic [2:0]                  cap2_lane,
  output logic [2:0]                  cap2_index,
  output logic [11:0]                 cap2_entry,
  output logic                        cap2_open,
  output logic                        cap2_start,
  output logic [4:0]                  cap2_step,
  output logic                        cap2_half,
  output logic                        cap2_end,
  output logic                        cap2_abort,
  output logic                        cap2_drain,
  output logic [5:0]                  cap2_drain_steps,
  input  logic [7:0]                  fill2_done,
  input  logic [7:0]                  fill2_crc_err,
  input  logic                        fill2_drain_busy,
  input  logic                        rec3_valid,
  output logic                        rec3_ready,
  input  logic [63:0]                 rec3_data,
  input  logic [9:0]                  rec3_tag,
  input  logic                        rec3_last,
  output logic                        cap3_valid,
  output logic [2:0]                  cap3_lane,
  output logic [2:0]                  cap3_index,
  output logic [11:0]                 cap3_entry,
  output logic                        cap3_open,
  output logic                        cap3_start,
  output logic [4:0]                  cap3_step,
  output logic                        cap3_half,
  output logic                        cap3_end,
  output logic                        cap3_abort,
  output logic                        cap3_drain,
  output logic [5:0]                  cap3_drain_steps,
  input  logic [7:0]                  fill3_done,
  input  logic [7:0]                  fill3_crc_err,
  input  logic                        fill3_drain_busy,
  output logic                        trace_valid,
  output logic [TRACE_ADDR_WIDTH-1:0] trace_addr,
  output logic [BEAT_RECORDS-1:0]     trace_strb,
  output logic [BEAT_WIDTH-1:0]       trace_data,
  input  logic                        trace_ready,
  input  logic                        step_stop,
  output logic                        step_done,
  input  logic                        core_clk,
  input  logic                        step_clk,
  input  logic                        core_rst_n,
  input  logic                        step_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_we,
  // The top sends the pack only requests in its own range, so bits 15:12 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_ADDR_WIDTH-1:0]   reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [REG_DATA_WIDTH-1:0]   reg_wdata,
  output logic                        reg_ack,
  output logic [REG_DATA_WIDTH-1:0]   reg_rdata,
  // Scan flops and chains are added after synthesis.
  input  logic                        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  logic core_rst_n_sync;
  logic rst;
  logic port_rst;
  logic [SLICES-1:0] slice_port_rst;
  logic stop;
  logic done;

  // slice buses
  logic [SLICES-1:0]                       rec_valid;
  logic [SLICES-1:0]                       rec_ready;
  logic [SLICES-1:0][2*RECORD_SAMPLES-1:0] rec_data;
  logic [SLICES-1:0][9:0]                  rec_tag;
  logic [SLICES-1:0]                       rec_last;
  logic [SLICES-1:0]                       cap_valid;
  logic [2:0]                              cap_lane;
  logic [2:0]                              cap_index;
  logic [11:0]                             cap_entry;
  logic                                    cap_open;
  logic                                    cap_start;
  logic [4:0]                              cap_step;
  logic                                    cap_half;
  logic                                    cap_end;
  logic                                    cap_abort;
  logic                                    cap_drain;
  logic [5:0]                              cap_drain_steps;
  logic [SLICES-1:0][LANES_PER_SLICE-1:0]  fill_done;
  logic [SLICES-1:0][LANES_PER_SLICE-1:0]  fill_crc_err;
  logic [SLICES-1:0]                       fill_drain_busy;

  // between the units
  logic                                   drain_start;
  logic [6:0]                             drain_seq;
  logic                                   compactor_idle;
  logic                                   fifo_empty;
  logic [SLICES-1:0][1:0]                 entry_valid;
  logic [SLICES-1:0][1:0][LANE_WIDTH-1:0] entry_even_mask;
  logic [SLICES-1:0][1:0][LANE_WIDTH-1:0] entry_odd_mask;
  logic [SLICES-1:0][1:0][ID_WIDTH-1:0]   entry_base;
  logic [SLICES-1:0]                      entry_release;
  logic [SLICES-1:0][4:0]                 entry_block;
  logic [SLICES-1:0]                      beat_valid;
  logic [SLICES-1:0][8:0]                 beat_window;
  logic [SLICES-1:0][BEAT_RECORDS-1:0]    beat_strobe;
  logic [SLICES-1:0][BEAT_WIDTH-1:0]      beat_data;
  logic [SLICES-1:0]                      beat_take;

  // register bus
  logic                      request_pending;
  logic                      request_we;
  logic [11:0]               request_offset;
  logic [REG_DATA_WIDTH-1:0] request_wdata;
  logic [3:0]                request_page;
  logic [7:0]                request_index;
  logic                      walker_reg_req;
  logic                      list_req;
  logic                      map_high_req;
  logic                      table_req;
  logic                      base_req;
  logic                      empty_req;
  logic                      request_ack;
  logic                      walker_ack;
  logic [REG_DATA_WIDTH-1:0] walker_rdata;
  logic                      map_ack;
  logic [REG_DATA_WIDTH-1:0] map_rdata;
  logic                      fifo_ack;
  logic [REG_DATA_WIDTH-1:0] fifo_rdata;
  logic                      reg_ack_q;

  assign scan_out = '0;

  // synchronize the core reset
  rbs_sync #(
    .WIDTH(1)
  ) u_core_rst_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  // Gate the port handshakes with copies of rst of their own, one for each slice's ports beside
  // them, because rst reaches every control register and its tree would take most of the port
  // budget. Synthesis must keep the copies apart.
  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n_sync;
    port_rst <= ~core_rst_n_sync;
    slice_port_rst <= {SLICES{~core_rst_n_sync}};
  end

  // gather the slice ports
  assign rec_valid = {rec3_valid, rec2_valid, rec1_valid, rec0_valid};
  assign rec_data = {rec3_data, rec2_data, rec1_data, rec0_data};
  assign rec_tag = {rec3_tag, rec2_tag, rec1_tag, rec0_tag};
  assign rec_last = {rec3_last, rec2_last, rec1_last, rec0_last};
  assign {rec3_ready, rec2_ready, rec1_ready, rec0_ready} = rec_ready;
  assign fill_done = {fill3_done, fill2_done, fill1_done, fill0_done};
  assign fill_crc_err = {fill3_crc_err, fill2_crc_err, fill1_crc_err, fill0_crc_err};
  assign fill_drain_busy = {fill3_drain_busy, fill2_drain_busy, fill1_drain_busy, fill0_drain_busy};

  // fan the capture bus out to the slices
  assign cap0_valid = cap_valid[0] & ~slice_port_rst[0];
  assign cap0_lane = cap_lane;
  assign cap0_index = cap_index;
  assign cap0_entry = cap_entry;
  assign cap0_open = cap_open & ~slice_port_rst[0];
  assign cap0_start = cap_start & ~slice_port_rst[0];
  assign cap0_step = cap_step;
  assign cap0_half = cap_half;
  assign cap0_end = cap_end & ~slice_port_rst[0];
  assign cap0_abort = cap_abort & ~slice_port_rst[0];
  assign cap0_drain = cap_drain & ~slice_port_rst[0];
  assign cap0_drain_steps = cap_drain_steps;

  assign cap1_valid = cap_valid[1] & ~slice_port_rst[1];
  assign cap1_lane = cap_lane;
  assign cap1_index = cap_index;
  assign cap1_entry = cap_entry;
  assign cap1_open = cap_open & ~slice_port_rst[1];
  assign cap1_start = cap_start & ~slice_port_rst[1];
  assign cap1_step = cap_step;
  assign cap1_half = cap_half;
  assign cap1_end = cap_end & ~slice_port_rst[1];
  assign cap1_abort = cap_abort & ~slice_port_rst[1];
  assign cap1_drain = cap_drain & ~slice_port_rst[1];
  assign cap1_drain_steps = cap_drain_steps;

  assign cap2_valid = cap_valid[2] & ~slice_port_rst[2];
  assign cap2_lane = cap_lane;
  assign cap2_index = cap_index;
  assign cap2_entry = cap_entry;
  assign cap2_open = cap_open & ~slice_port_rst[2];
  assign cap2_start = cap_start & ~slice_port_rst[2];
  assign cap2_step = cap_step;
  assign cap2_half = cap_half;
  assign cap2_end = cap_end & ~slice_port_rst[2];
  assign cap2_abort = cap_abort & ~slice_port_rst[2];
  assign cap2_drain = cap_drain & ~slice_port_rst[2];
  assign cap2_drain_steps = cap_drain_steps;

  assign cap3_valid = cap_valid[3] & ~slice_port_rst[3];
  assign cap3_lane = cap_lane;
  assign cap3_index = cap_index;
  assign cap3_entry = cap_entry;
  assign cap3_open = cap_open & ~slice_port_rst[3];
  assign cap3_start = cap_start & ~slice_port_rst[3];
  assign cap3_step = cap_step;
  assign cap3_half = cap_half;
  assign cap3_end = cap_end & ~slice_port_rst[3];
  assign cap3_abort = cap_abort & ~slice_port_rst[3];
  assign cap3_drain = cap_drain & ~slice_port_rst[3];
  assign cap3_drain_steps = cap_drain_steps;

  // synchronize the step handshake
  rbs_step_sync u_step_sync (
    .core_clk(core_clk),
    .step_clk(step_clk),
    .step_rst_n(step_rst_n),
    .step_stop(step_stop),
    .stop(stop),
    .done(done),
    .step_done(step_done)
  );

  // decode the register bus
  always_ff @(posedge core_clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (reg_req) begin
      request_pending <= 1'b1;
    end else if (request_ack) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req) begin
      request_we <= reg_we;
      request_offset <= reg_addr[11:0];
      request_wdata <= reg_wdata;
    end
  end

  assign request_page = request_offset[11:8];
  assign request_index = request_offset[7:0];
  assign walker_reg_req = request_pending && request_page == 4'h0 && request_index <= 8'h04;
  assign base_req = request_pending && request_page == 4'h0 && request_index == 8'h05;
  assign map_high_req = request_pending && request_page == 4'h0 && request_index == 8'h06;
  assign list_req = request_pending && request_page == 4'h1;
  assign table_req = request_pending && request_page == 4'h2;
  assign empty_req = request_pending & ~walker_reg_req & ~base_req & ~map_high_req & ~list_req
                     & ~table_req;

  assign request_ack = walker_ack | map_ack | fifo_ack | empty_req;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reg_ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack_q <= request_ack;
      reg_rdata <= walker_rdata | map_rdata | fifo_rdata;
    end
  end

  assign reg_ack = reg_ack_q & ~port_rst;

  // walk the frame list
  rbs_frame_walker u_frame_walker (
    .clk(core_clk),
    .rst(rst),
    .stop(stop),
    .done(done),
    .cap_valid(cap_valid),
    .cap_lane(cap_lane),
    .cap_index(cap_index),
    .cap_entry(cap_entry),
    .cap_open(cap_open),
    .cap_start(cap_start),
    .cap_step(cap_step),
    .cap_half(cap_half),
    .cap_end(cap_end),
    .cap_abort(cap_abort),
    .cap_drain(cap_drain),
    .cap_drain_steps(cap_drain_steps),
    .fill_done(fill_done),
    .fill_crc_err(fill_crc_err),
    .fill_drain_busy(fill_drain_busy),
    .compactor_idle(compactor_idle),
    .fifo_empty(fifo_empty),
    .drain_start(drain_start),
    .drain_seq(drain_seq),
    .cfg_reg_req(walker_reg_req),
    .cfg_list_req(list_req),
    .cfg_we(request_we),
    .cfg_index(request_index),
    .cfg_wdata(request_wdata),
    .cfg_ack(walker_ack),
    .cfg_rdata(walker_rdata)
  );

  // look up the mapping entries
  rbs_map_lookup u_map_lookup (
    .clk(core_clk),
    .rst(rst),
    .drain_start(drain_start),
    .entry_release(entry_release),
    .entry_block(entry_block),
    .entry_valid(entry_valid),
    .entry_even_mask(entry_even_mask),
    .entry_odd_mask(entry_odd_mask),
    .entry_base(entry_base),
    .cfg_high_req(map_high_req),
    .cfg_table_req(table_req),
    .cfg_we(request_we),
    .cfg_index(request_index),
    .cfg_wdata(request_wdata),
    .cfg_ack(map_ack),
    .cfg_rdata(map_rdata)
  );

  // compact records into beats
  rbs_compactor u_compactor (
    .clk(core_clk),
    .rst(rst),
    .port_rst(slice_port_rst),
    .scan_mode(scan_mode),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_tag(rec_tag),
    .rec_last(rec_last),
    .entry_valid(entry_valid),
    .entry_even_mask(entry_even_mask),
    .entry_odd_mask(entry_odd_mask),
    .entry_base(entry_base),
    .entry_release(entry_release),
    .entry_block(entry_block),
    .drain_start(drain_start),
    .idle(compactor_idle),
    .beat_valid(beat_valid),
    .beat_window(beat_window),
    .beat_strobe(beat_strobe),
    .beat_data(beat_data),
    .beat_take(beat_take)
  );

  // queue beats for the trace memory
  rbs_beat_fifo u_beat_fifo (
    .clk(core_clk),
    .rst(rst),
    .port_rst(port_rst),
    .beat_valid(beat_valid),
    .beat_window(beat_window),
    .beat_strobe(beat_strobe),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .empty(fifo_empty),
    .drain_seq(drain_seq),
    .trace_valid(trace_valid),
    .trace_addr(trace_addr),
    .trace_strb(trace_strb),
    .trace_data(trace_data),
    .trace_ready(trace_ready),
    .cfg_req(base_req),
    .cfg_we(request_we),
    .cfg_wdata(request_wdata[11:0]),
    .cfg_ack(fifo_ack),
    .cfg_rdata(fifo_rdata)
  );

endmodule
