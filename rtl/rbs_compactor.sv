// Record compactor
module rbs_compactor
  import rbs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [SLICES-1:0]                       port_rst,
  input  logic                                    scan_mode,
  input  logic [SLICES-1:0]                       rec_valid,
  output logic [SLICES-1:0]                       rec_ready,
  input  logic [SLICES-1:0][2*RECORD_SAMPLES-1:0] rec_data,
  input  logic [SLICES-1:0][9:0]                  rec_tag,
  input  logic [SLICES-1:0]                       rec_last,
  input  logic [SLICES-1:0][1:0]                  entry_valid,
  input  logic [SLICES-1:0][1:0][LANE_WIDTH-1:0]  entry_even_mask,
  input  logic [SLICES-1:0][1:0][LANE_WIDTH-1:0]  entry_odd_mask,
  input  logic [SLICES-1:0][1:0][ID_WIDTH-1:0]    entry_base,
  output logic [SLICES-1:0]                       entry_release,
  output logic [SLICES-1:0][4:0]                  entry_block,
  input  logic                                    drain_start,
  output logic                                    idle,
  output logic [SLICES-1:0]                       beat_valid,
  output logic [SLICES-1:0][8:0]                  beat_window,
  output logic [SLICES-1:0][BEAT_RECORDS-1:0]     beat_strobe,
  output logic [SLICES-1:0][BEAT_WIDTH-1:0]       beat_data,
  input  logic [SLICES-1:0]                       beat_take
);

  logic [SLICES-1:0] lane_idle;

  // build one lane for each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
    rbs_compaction_lane u_lane (
      .clk(clk),
      .rst(rst),
      .port_rst(port_rst[slice]),
      .scan_mode(scan_mode),
      .rec_valid(rec_valid[slice]),
      .rec_ready(rec_ready[slice]),
      .rec_data(rec_data[slice]),
      .rec_tag(rec_tag[slice]),
      .rec_last(rec_last[slice]),
      .entry_valid(entry_valid[slice]),
      .entry_even_mask(entry_even_mask[slice]),
      .entry_odd_mask(entry_odd_mask[slice]),
      .entry_base(entry_base[slice]),
      .entry_release(entry_release[slice]),
      .entry_block(entry_block[slice]),
      .drain_start(drain_start),
      .idle(lane_idle[slice]),
      .beat_valid(beat_valid[slice]),
      .beat_window(beat_window[slice]),
      .beat_strobe(beat_strobe[slice]),
      .beat_data(beat_data[slice]),
      .beat_take(beat_take[slice])
    );
  end

  assign idle = &lane_idle;

endmodule
