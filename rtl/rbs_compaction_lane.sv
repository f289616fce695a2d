// Compaction lane
module rbs_compaction_lane
  import rbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        port_rst,
  input  logic                        scan_mode,
  input  logic                        rec_valid,
  output logic                        rec_ready,
  input  logic [2*RECORD_SAMPLES-1:0] rec_data,
  input  logic [9:0]                  rec_tag,
  input  logic                        rec_last,
  input  logic [1:0]                  entry_valid,
  input  logic [1:0][LANE_WIDTH-1:0]  entry_even_mask,
  input  logic [1:0][LANE_WIDTH-1:0]  entry_odd_mask,
  input  logic [1:0][ID_WIDTH-1:0]    entry_base,
  output logic                        entry_release,
  output logic [4:0]                  entry_block,
  input  logic                        drain_start,
  output logic                        idle,
  output logic                        beat_valid,
  output logic [8:0]                  beat_window,
  output logic [BEAT_RECORDS-1:0]     beat_strobe,
  output logic [BEAT_WIDTH-1:0]       beat_data,
  input  logic                        beat_take
);

  localparam int PAIR_WIDTH = 2 * RECORD_SAMPLES + 11;

  logic                      pair_valid;
  logic                      pair_ready;
  logic [PAIR_WIDTH-1:0]     pair_word;
  logic [RECORD_SAMPLES-1:0] pair_even;
  logic [RECORD_SAMPLES-1:0] pair_odd;
  logic [4:0]                pair_bit;
  logic [4:0]                pair_block;
  logic                      pair_last;
  logic                      pair_set;
  logic                      pair_take;

  logic [LANE_WIDTH-1:0] even_mask;
  logic [LANE_WIDTH-1:0] odd_mask;
  logic                  keep_even;
  logic                  keep_odd;
  logic [ID_WIDTH-1:0]   start_id;
  logic [ID_WIDTH-1:0]   next_id;

  logic                      ranked_valid;
  logic [RECORD_SAMPLES-1:0] ranked_even;
  logic [RECORD_SAMPLES-1:0] ranked_odd;
  logic [ID_WIDTH-1:0]       ranked_even_id;
  logic [ID_WIDTH-1:0]       ranked_odd_id;
  logic                      ranked_keep_even;
  logic                      ranked_keep_odd;
  logic                      ranked_last;
  logic                      ranked_done;

  logic                    split_done;
  logic                    last_pending;
  logic                    drain_pending;
  logic                    active;
  logic                    first_valid;
  logic                    first_is_odd;
  logic [ID_WIDTH-1:0]     first_id;
  logic [8:0]              first_window;
  logic [3:0]              first_slot;
  logic                    second_valid;
  logic [8:0]              second_window;
  logic [3:0]              second_slot;
  logic                    hit;
  logic                    apart;
  logic                    split;
  logic                    fold;
  logic                    last_close;
  logic                    close;
  logic                    stall;
  logic                    start_beat;
  logic [8:0]              start_window;
  logic [BEAT_RECORDS-1:0] first_select;
  logic [BEAT_RECORDS-1:0] second_select;
  logic [BEAT_RECORDS-1:0] even_select;
  logic [BEAT_RECORDS-1:0] odd_select;
  logic                    beat_load;

  logic                    open_valid;
  logic [8:0]              open_window;
  logic [BEAT_RECORDS-1:0] open_strobe;
  logic [BEAT_WIDTH-1:0]   open_data;

  // take record pairs through the input skid
  rbs_skid #(
    .WIDTH(PAIR_WIDTH)
  ) u_rec_skid (
    .clk(clk),
    .rst(port_rst),
    .test_enable(scan_mode),
    .in_valid(rec_valid),
    .in_ready(rec_ready),
    .in_data({rec_last, rec_tag, rec_data}),
    .out_valid(pair_valid),
    .out_ready(pair_ready),
    .out_data(pair_word)
  );

  assign pair_even = pair_word[RECORD_SAMPLES-1:0];
  assign pair_odd = pair_word[2*RECORD_SAMPLES-1:RECORD_SAMPLES];
  assign pair_bit = pair_word[2*RECORD_SAMPLES+4:2*RECORD_SAMPLES];
  assign pair_block = pair_word[2*RECORD_SAMPLES+9:2*RECORD_SAMPLES+5];
  assign pair_last = pair_word[PAIR_WIDTH-1];
  assign pair_set = pair_block[0];

  // keep bits from the block's entries
  assign even_mask = entry_even_mask[pair_set];
  assign odd_mask = entry_odd_mask[pair_set];
  assign keep_even = even_mask[pair_bit];
  assign keep_odd = odd_mask[pair_bit];

  // rank from the block base
  assign start_id = (pair_bit == 5'd0) ? entry_base[pair_set] : next_id;

  // Hold a pair until its block's entries have arrived, so that the first block of a drain waits
  // for the prefetch instead of using the previous half's entries.
  assign pair_ready = entry_valid[pair_set] & (~ranked_valid | ranked_done);
  assign pair_take = pair_valid & pair_ready;

  // free the entry set after the block's last pair
  assign entry_release = pair_take & (pair_bit == 5'd31);
  assign entry_block = pair_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      ranked_valid <= 1'b0;
    end else if (pair_take) begin
      ranked_valid <= 1'b1;
    end else if (ranked_done) begin
      ranked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      ranked_even <= pair_even;
      ranked_odd <= pair_odd;
      ranked_even_id <= start_id;
      ranked_odd_id <= start_id + ID_WIDTH'(keep_even);
      ranked_keep_even <= keep_even;
      ranked_keep_odd <= keep_odd;
      ranked_last <= pair_last;
      next_id <= start_id + ID_WIDTH'(keep_even) + ID_WIDTH'(keep_odd);
    end
  end

  // order the records still to place
  assign active = ranked_valid & ~last_pending;
  assign first_is_odd = split_done | ~ranked_keep_even;
  assign first_valid = active & (split_done | ranked_keep_even | ranked_keep_odd);
  assign first_id = first_is_odd ? ranked_odd_id : ranked_even_id;
  assign first_window = first_id[ID_WIDTH-1:4];
  assign first_slot = first_id[3:0];
  assign second_valid = active & ~split_done & ranked_keep_even & ranked_keep_odd;
  assign second_window = ranked_odd_id[ID_WIDTH-1:4];
  assign second_slot = ranked_odd_id[3:0];

  // compare with the open beat
  assign hit = open_valid & (first_window == open_window);
  assign apart = second_valid & (first_slot == 4'hf);

  // A pair that straddles two windows, neither of them open, would close two beats in one cycle.
  // Place its even record now and its odd record in the next cycle.
  assign split = apart & open_valid & ~hit;
  assign fold = apart & ~split;
  assign last_close = last_pending & open_valid;
  assign close = last_close | (first_valid & open_valid & ~hit) | fold;
  assign stall = close & beat_valid & ~beat_take;

  assign ranked_done = ranked_valid & ~last_pending & ~stall & ~split;

  // choose the slots of the open beat
  assign start_beat = fold | (first_valid & ~hit);
  assign start_window = fold ? second_window : first_window;

  always_comb begin
    first_select = '0;
    second_select = '0;
    if (first_valid && !fold) begin
      first_select[first_slot] = 1'b1;
    end
    if (second_valid && !split) begin
      second_select[second_slot] = 1'b1;
    end
  end

  assign even_select = first_is_odd ? '0 : first_select;
  assign odd_select = (first_is_odd ? first_select : '0) | second_select;

  // update the open beat
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_strobe <= '0;
    end else if (!stall) begin
      if (last_close) begin
        open_valid <= 1'b0;
        open_strobe <= '0;
      end else if (start_beat) begin
        open_valid <= 1'b1;
        open_strobe <= even_select | odd_select;
      end else begin
        open_strobe <= open_strobe | even_select | odd_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && start_beat) begin
      open_window <= start_window;
    end
  end

  for (genvar slot = 0; slot < BEAT_RECORDS; slot++) begin : g_open_slot
    always_ff @(posedge clk) begin
      if (!stall && even_select[slot]) begin
        open_data[slot*RECORD_SAMPLES +: RECORD_SAMPLES] <= ranked_even;
      end else if (!stall && odd_select[slot]) begin
        open_data[slot*RECORD_SAMPLES +: RECORD_SAMPLES] <= ranked_odd;
      end
    end
  end

  // track the pair split and the end of the half
  always_ff @(posedge clk) begin
    if (rst) begin
      split_done <= 1'b0;
    end else if (!stall) begin
      split_done <= split;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pending <= 1'b0;
    end else if (ranked_done && ranked_last) begin
      last_pending <= 1'b1;
    end else if (!stall) begin
      last_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= 1'b0;
    end else if (drain_start) begin
      drain_pending <= 1'b1;
    end else if (ranked_done && ranked_last) begin
      drain_pending <= 1'b0;
    end
  end

  assign idle = ~drain_pending & ~last_pending & ~beat_valid;

  // close into the finished-beat register
  assign beat_load = close & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_window <= open_valid ? open_window : first_window;
      beat_strobe <= open_strobe | {fold, {(BEAT_RECORDS-1){1'b0}}};
    end
  end

  // Clear the slots without a strobe here rather than when a beat opens, so that the open slots
  // load only when a record arrives. Slot 15 can also take the even record that closes the beat.
  for (genvar slot = 0; slot < BEAT_RECORDS; slot++) begin : g_beat_slot
    localparam int LOW = slot * RECORD_SAMPLES;

    always_ff @(posedge clk) begin
      if (beat_load) begin
        if (slot == BEAT_RECORDS - 1 && fold) begin
          beat_data[LOW +: RECORD_SAMPLES] <= ranked_even;
        end else if (open_strobe[slot]) begin
          beat_data[LOW +: RECORD_SAMPLES] <= open_data[LOW +: RECORD_SAMPLES];
        end else begin
          beat_data[LOW +: RECORD_SAMPLES] <= '0;
        end
      end
    end
  end

  // check invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !beat_take || beat_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) open_valid || open_strobe == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !second_valid || ranked_odd_id == ranked_even_id + 1'b1);

endmodule
