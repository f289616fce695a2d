// Lane receiver
module rbs_lane_rx
  import rbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    lane_valid,
  input  logic [LANE_WIDTH-1:0]   lane_data,
  output logic                    lane_ready,
  input  logic                    enable,
  input  logic [7:0]              frame_last,
  input  logic                    cap_open,
  input  logic                    cap_start,
  input  logic                    cap_end,
  input  logic                    cap_abort,
  input  logic                    list_write,
  input  logic [2:0]              list_index,
  input  logic [11:0]             list_entry,
  output logic                    row_request,
  output logic [1:0]              row_pair,
  output logic [2*LANE_WIDTH-1:0] row_data,
  input  logic                    row_grant,
  output logic                    done,
  output logic                    crc_error,
  output logic                    crc_event,
  output logic                    overrun_event,
  output logic                    discard_event
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  typedef enum logic [2:0] {
    DISABLED,
    IDLE,
    OPEN,
    LOAD,
    ACTIVE,
    FINISHED
  } state_t;

  // reflected CRC-32, one byte
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      c = (c >> 1) ^ ({32{c[0]}} & CRC_POLY);
    end
    return c;
  endfunction

  state_t                  state;
  state_t                  state_next;
  logic                    ready_next;
  logic                    word_valid;
  logic [LANE_WIDTH-1:0]   word;
  logic                    hold1;
  logic                    hold2;
  logic                    complete;
  logic                    active;
  logic                    owed;

  // input register
  // The word register loads in every cycle with ready high, so it holds an
  // accepted word for the four cycles that the CRC takes.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid & lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_ready) begin
      word <= lane_data;
    end
  end

  // capture list
  logic [KEPT_WORDS-1:0]      entry_valid;
  logic [KEPT_WORDS-1:0][2:0] entry_frame;
  logic [KEPT_WORDS-1:0][7:0] entry_word;
  logic [2:0]                 last_frame;
  logic [2:0]                 list_end_frame;

  always_ff @(posedge clk) begin
    for (int i = 0; i < KEPT_WORDS; i++) begin
      if (list_write && list_index == 3'(i)) begin
        entry_valid[i] <= list_entry[11];
        entry_frame[i] <= list_entry[10:8];
        entry_word[i] <= list_entry[7:0];
      end else if (rst || cap_start) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // frame of the last valid entry before the first invalid one
  always_comb begin
    logic prefix;
    prefix = 1'b1;
    list_end_frame = entry_frame[0];
    for (int i = 1; i < KEPT_WORDS; i++) begin
      prefix = prefix & entry_valid[i];
      if (prefix) begin
        list_end_frame = entry_frame[i];
      end
    end
  end

  // The list changes only in load, and ready rises two cycles after entry 7 is
  // written, so this register is current before the first word.
  always_ff @(posedge clk) begin
    last_frame <= list_end_frame;
  end

  // lane state
  always_comb begin
    state_next = state;
    if (!enable || (cap_abort && (state == LOAD || state == ACTIVE))) begin
      state_next = DISABLED;
    end else begin
      case (state)
        DISABLED: begin
          if (cap_open) begin
            state_next = OPEN;
          end else if (!owed) begin
            state_next = IDLE;
          end
        end
        IDLE: if (cap_open) state_next = OPEN;
        OPEN: begin
          if (cap_start) begin
            state_next = LOAD;
          end else if (cap_end) begin
            state_next = IDLE;
          end
        end
        LOAD: begin
          if (cap_end) begin
            state_next = IDLE;
          end else if (list_write && list_index == 3'(KEPT_WORDS - 1)) begin
            state_next = entry_valid[0] ? ACTIVE : FINISHED;
          end
        end
        ACTIVE: begin
          if (cap_end) begin
            state_next = IDLE;
          end else if (complete && (!row_request || row_grant)) begin
            state_next = FINISHED;
          end
        end
        FINISHED: if (cap_end) state_next = IDLE;
        default: state_next = DISABLED;
      endcase
    end
  end

  // A lane owes words while its FPGA may still send some for a step that the lane did not finish.
  // It owes them after a core reset, which may cut a step short, when it is disabled after a step
  // has opened, and when a step opens, starts or ends while it is disabled. It stops discarding
  // only when the next step opens (cap_open), a fixed time after the step_clk edge that registers
  // step_stop, even if the step's cap_start waits behind a flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 1'b1;
    end else if (state_next == OPEN) begin
      owed <= 1'b0;
    end else if (state_next == DISABLED && (state == OPEN || state == LOAD || state == ACTIVE || state == FINISHED ||
                                            cap_open || cap_start || cap_end)) begin
      owed <= 1'b1;
    end
  end

  // Ready falls with each accepted word and rises again three cycles later. After
  // load it rises two cycles late, so that the position registers are current.
  always_comb begin
    case (state_next)
      DISABLED, FINISHED: ready_next = 1'b1;
      ACTIVE: ready_next = ~complete & ((lane_ready & ~lane_valid) | hold2);
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISABLED;
      active <= 1'b0;
      done <= 1'b1;
      lane_ready <= 1'b0;
      hold1 <= 1'b0;
      hold2 <= 1'b0;
    end else begin
      state <= state_next;
      active <= (state_next == ACTIVE);
      done <= (state_next == DISABLED) || (state_next == IDLE) || (state_next == OPEN) || (state_next == FINISHED);
      lane_ready <= ready_next;
      hold1 <= word_valid | (state == LOAD && state_next == ACTIVE);
      hold2 <= hold1;
    end
  end

  // frame and word position
  logic       active_word;
  logic       frame_end;
  logic       stream_end;
  logic [7:0] word_count;
  logic [2:0] frame_count;
  logic [3:0] kept;
  logic       keep;

  assign active_word = word_valid & active & ~complete;

  always_ff @(posedge clk) begin
    if (rst || state == LOAD) begin
      word_count <= 8'd0;
      frame_count <= 3'd0;
      kept <= 4'd0;
      complete <= 1'b0;
    end else if (active_word) begin
      word_count <= frame_end ? 8'd0 : word_count + 8'd1;
      if (frame_end) begin
        frame_count <= frame_count + 3'd1;
      end
      if (keep) begin
        kept <= kept + 4'd1;
      end
      if (stream_end) begin
        complete <= 1'b1;
      end
    end
  end

  // Compare the position of the next word one cycle ahead. The counters move only
  // with a word, and words come at least four cycles apart, so these registers are
  // current whenever a word arrives.
  logic hit;
  logic at_frame_end;
  logic at_stream_end;

  always_ff @(posedge clk) begin
    hit <= ~kept[3] & entry_valid[kept[2:0]]
         & (entry_frame[kept[2:0]] == frame_count) & (entry_word[kept[2:0]] == word_count);
    at_frame_end <= (word_count == frame_last);
    at_stream_end <= (word_count == frame_last) & (frame_count == last_frame);
  end

  assign keep = active_word & hit;
  assign frame_end = at_frame_end;
  assign stream_end = active_word & at_stream_end;

  // pair register and row request
  logic [LANE_WIDTH-1:0] pair_even;
  logic [LANE_WIDTH-1:0] pair_odd;
  logic                  new_request;

  assign new_request = (keep & kept[0]) | (stream_end & (kept[0] ^ keep));

  always_ff @(posedge clk) begin
    if (keep && !kept[0]) begin
      pair_even <= word;
    end
    if (keep && kept[0]) begin
      pair_odd <= word;
    end else if (stream_end) begin
      pair_odd <= '0;
    end
    if (new_request) begin
      row_pair <= kept[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active || !enable || cap_abort || cap_end) begin
      row_request <= 1'b0;
    end else if (new_request) begin
      row_request <= 1'b1;
    end else if (row_grant) begin
      row_request <= 1'b0;
    end
  end

  assign row_data = {pair_odd, pair_even};

  // byte-serial CRC
  logic [31:0] crc;
  logic        crc_busy;
  logic [1:0]  crc_index;
  logic        crc_feed;

  assign crc_feed = active_word & ~frame_end;

  // The byte index rests at 0, so byte 0 goes in with the word.
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_busy <= 1'b0;
      crc_index <= 2'd0;
    end else if (crc_feed || crc_busy) begin
      crc_busy <= (crc_index != 2'd3);
      crc_index <= crc_index + 2'd1;
    end
  end

  // Shift the word's upper bytes down, so that no byte multiplexer stands before the CRC.
  logic [23:0] crc_rest;

  always_ff @(posedge clk) begin
    if (crc_feed) begin
      crc_rest <= word[31:8];
    end else if (crc_busy) begin
      crc_rest <= {8'd0, crc_rest[23:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD || (active_word && frame_end)) begin
      crc <= '1;
    end else if (crc_feed) begin
      crc <= crc_byte(crc, word[7:0]);
    end else if (crc_busy) begin
      crc <= crc_byte(crc, crc_rest[7:0]);
    end
  end

  // CRC check and lane events
  logic crc_mismatch;

  assign crc_mismatch = active_word & frame_end & (~crc != word);

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_event <= 1'b0;
      crc_error <= 1'b0;
      overrun_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      crc_event <= crc_mismatch;
      if (crc_mismatch) begin
        crc_error <= 1'b1;
      end else if (cap_start) begin
        crc_error <= 1'b0;
      end
      overrun_event <= lane_valid & lane_ready & (state == FINISHED);
      discard_event <= lane_valid & lane_ready & (state == DISABLED);
    end
  end

  // The next word comes no sooner than four cycles after a data word, when its bytes are done.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(active_word && crc_busy));

  // one row request at a time
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(new_request && row_request && !row_grant));

endmodule
