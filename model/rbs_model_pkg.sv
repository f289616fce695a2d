// Lislethread-RBS reference model
package rbs_model_pkg;

  localparam int SLICES      = 4;
  localparam int LANES       = 32;
  localparam int SLICE_LANES = 8;
  localparam int ENTRIES     = 8;
  localparam int PAIRS       = 4;
  localparam int STEPS       = 32;
  localparam int LOG_DEPTH   = 16;
  localparam int TABLE_SIZE  = 256;

  localparam logic [31:0] ID_VALUE = 32'h5242_5301;

  // Register addresses
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH     = 16'h0001;
  localparam logic [15:0] ADDR_CTRL        = 16'h1000;
  localparam logic [15:0] ADDR_TIMEOUT     = 16'h1001;
  localparam logic [15:0] ADDR_STATUS      = 16'h1002;
  localparam logic [15:0] ADDR_ERRLOG      = 16'h1003;
  localparam logic [15:0] ADDR_DRAIN_STEPS = 16'h1004;
  localparam logic [15:0] ADDR_TRACE_BASE  = 16'h1005;
  localparam logic [15:0] ADDR_MAP_HI      = 16'h1006;
  localparam logic [15:0] ADDR_FRAME_LIST  = 16'h1100;
  localparam logic [15:0] ADDR_MAPPING     = 16'h1200;
  localparam logic [15:0] ADDR_SLICE       = 16'h2000;

  // Slice register offsets
  localparam logic [7:0] OFFSET_LANE_EN     = 8'h00;
  localparam logic [7:0] OFFSET_FRAME_LAST  = 8'h01;
  localparam logic [7:0] OFFSET_LANE_DONE   = 8'h02;
  localparam logic [7:0] OFFSET_CRC_ERR     = 8'h03;
  localparam logic [7:0] OFFSET_OVERRUN     = 8'h04;
  localparam logic [7:0] OFFSET_FAILED      = 8'h05;
  localparam logic [7:0] OFFSET_DRAIN       = 8'h06;
  localparam logic [7:0] OFFSET_DISCARD     = 8'h07;
  localparam logic [7:0] OFFSET_LANE_EN_SET = 8'h08;
  localparam logic [7:0] OFFSET_LANE_EN_CLR = 8'h09;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  localparam logic [1:0] KIND_CRC     = 2'd1;
  localparam logic [1:0] KIND_TIMEOUT = 2'd2;

  // A drain takes 33 block periods of 32 cycles. These bound the span in which DRAIN and STATUS bit 24 are certain.
  localparam longint DRAIN_SURE_FROM  = 60;
  localparam longint DRAIN_SURE_UNTIL = 800;
  localparam longint DRAIN_OVER_AFTER = 1300;

  typedef enum int {STEP_IDLE, STEP_RAISED, STEP_DONE, STEP_LOWERED} step_phase_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] care;
  } word_t;

  typedef struct {
    logic [15:0]  addr;
    logic [15:0]  strb;
    logic [511:0] data;
    logic [511:0] care;
  } beat_t;

  typedef struct {
    int          expected;
    int          received;
    bit          crc_error;
    int          kept;
    logic [31:0] words [ENTRIES];
  } capture_t;

  // Packet and table words
  function automatic logic [15:0] slice_addr(int slice, logic [7:0] offset);
    return ADDR_SLICE + 16'(slice * 256) + {8'h00, offset};
  endfunction

  function automatic logic [31:0] header(logic [1:0] op, logic [5:0] tag, int words, logic [15:0] addr);
    return {op, tag, 8'(words - 1), addr};
  endfunction

  function automatic logic [31:0] list_entry(bit valid, int frame, int word);
    logic [31:0] entry;
    entry        = '0;
    entry[31]    = valid;
    entry[18:16] = 3'(frame);
    entry[7:0]   = 8'(word);
    return entry;
  endfunction

  function automatic logic [63:0] map_entry(int base, logic [31:0] mask);
    return {19'h0, 13'(base), mask};
  endfunction

  function automatic logic [31:0] log_entry(logic [1:0] kind, logic [6:0] half_seq, int step, int lane);
    logic [31:0] entry;
    entry        = '0;
    entry[31]    = 1'b1;
    entry[25:24] = kind;
    entry[22:16] = half_seq;
    entry[12:8]  = 5'(step);
    entry[4:0]   = 5'(lane);
    return entry;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, as zlib.crc32
  function automatic logic [31:0] crc32_byte(logic [31:0] state, logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  // Feed one word, least significant byte first
  function automatic logic [31:0] crc32_update(logic [31:0] state, logic [31:0] word);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 4; i++) next = crc32_byte(next, word[8 * i +: 8]);
    return next;
  endfunction

  function automatic logic [31:0] crc32(logic [31:0] words [$]);
    logic [31:0] state;
    state = '1;
    foreach (words[i]) state = crc32_update(state, words[i]);
    return ~state;
  endfunction

  // Check the CRC against values that zlib.crc32 gives; returns an empty string when they agree
  function automatic string crc_self_test();
    logic [31:0] state;
    logic [31:0] words [$];
    state = '1;
    for (int i = 0; i < 9; i++) state = crc32_byte(state, 8'h31 + 8'(i));
    if (~state != 32'hCBF4_3926) return $sformatf("crc32 of 0x31..0x39 is %08h, not cbf43926", ~state);
    state = '1;
    state = crc32_update(state, 32'h3433_3231);
    state = crc32_update(state, 32'h3837_3635);
    state = crc32_byte(state, 8'h39);
    if (~state != 32'hCBF4_3926) return $sformatf("crc32 of the words 34333231 38373635 and 39 is %08h", ~state);
    if (crc32(words) != 32'h0) return "crc32 of no data is not 0";
    words.push_back(32'h0000_0000);
    if (crc32(words) != 32'h2144_DF1C) return $sformatf("crc32 of four zero bytes is %08h, not 2144df1c", crc32(words));
    return "";
  endfunction

  // Capture lists
  function automatic int list_length(logic [31:0] list [ENTRIES]);
    int length;
    length = 0;
    while (length < ENTRIES && list[length][31]) length++;
    return length;
  endfunction

  function automatic int list_frames(logic [31:0] list [ENTRIES]);
    int length;
    length = list_length(list);
    return (length == 0) ? 0 : int'(list[length - 1][18:16]) + 1;
  endfunction

  // Run one lane's readback through its list, comparing only the current entry
  function automatic capture_t capture(logic [31:0] list [ENTRIES], int frame_last, logic [31:0] words [$]);
    capture_t    result;
    int          length;
    int          entry;
    int          frame;
    int          word;
    logic [31:0] state;
    length           = list_length(list);
    entry            = 0;
    state            = '1;
    result.expected  = list_frames(list) * (frame_last + 1);
    result.received  = words.size();
    result.crc_error = 1'b0;
    result.kept      = 0;
    foreach (result.words[i]) result.words[i] = '0;
    for (int i = 0; i < result.expected && i < result.received; i++) begin
      frame = i / (frame_last + 1);
      word  = i % (frame_last + 1);
      if (entry < length && int'(list[entry][18:16]) == frame && int'(list[entry][7:0]) == word) begin
        result.words[result.kept] = words[i];
        result.kept++;
        entry++;
      end
      if (word == frame_last) begin
        if (words[i] != ~state) result.crc_error = 1'b1;
        state = '1;
      end else begin
        state = crc32_update(state, words[i]);
      end
    end
    return result;
  endfunction

  class rbs_model;

    // Core cycle, kept current by the testbench
    longint      now;

    // Inconsistencies found by the model, for the testbench to report
    string       problems [$];

    // Registers
    logic [31:0] scratch;
    bit          run;
    logic [23:0] timeout;
    logic [11:0] trace_base;
    logic [31:0] map_hi;
    bit          map_hi_known;
    logic [7:0]  lane_en    [SLICES];
    logic [7:0]  owed       [SLICES];
    logic [7:0]  frame_last [SLICES];
    logic [7:0]  crc_err    [SLICES];
    logic [7:0]  overrun    [SLICES];
    logic [7:0]  failed     [SLICES];
    logic [7:0]  discard    [SLICES];
    logic [5:0]  drain_steps;

    // Walker
    int          stored;
    bit          fill_half;
    logic [6:0]  half_seq;
    logic [31:0] errlog [$];
    bit          flush_wait;
    bit          flush_uncertain;
    int          drains;
    longint      swap_cycle;
    bit          swap_exact;
    longint      last_beat_cycle;

    // Tables
    logic [31:0] frame_list [TABLE_SIZE];
    bit          list_known [TABLE_SIZE];
    logic [63:0] mapping    [TABLE_SIZE];
    bit          map_known  [TABLE_SIZE];

    // Slice SRAM rows, by slice, half, lane, pair and step
    logic [63:0] rows      [SLICES][2][SLICE_LANES][PAIRS][STEPS];
    bit          row_known [SLICES][2][SLICE_LANES][PAIRS][STEPS];

    // Beats still to come for each compaction lane, and a second reading of the drain in progress
    beat_t       expected    [SLICES][$];
    beat_t       alternative [SLICES][$];
    bit          alt_active  [SLICES];
    bit          remapped    [SLICES];
    string       alt_outcome [SLICES];
    bit          had_beats   [SLICES];
    longint      slice_last_beat [SLICES];
    bit          main_viable [SLICES];
    bit          alt_viable  [SLICES];
    int          popped      [SLICES];
    int          older       [SLICES];
    bit          drain_half;
    int          drain_count;
    logic [6:0]  drain_seq;

    // TRACE_BASE as seen on the beats
    logic [11:0] base_new;
    logic [11:0] base_old;
    bit          base_either;
    int          base_budget;

    // The step in progress
    step_phase_t phase;
    longint      raise_cycle;
    bit          step_run;
    logic [31:0] taking_part;
    logic [31:0] step_cleared;
    logic [31:0] step_finished;
    logic [31:0] step_joining;
    logic [31:0] end_known;
    logic [31:0] end_stopped;
    int          step_index;
    bit          step_half;
    logic [6:0]  step_seq;
    logic [31:0] step_list       [LANES][ENTRIES];
    int          step_frame_last [LANES];
    logic [31:0] sent            [LANES][$];
    longint      last_word_cycle [LANES];
    longint      last_count_cycle [LANES];
    longint      lane_change_cycle [LANES];

    function new();
      now = 0;
      foreach (frame_list[i]) begin
        frame_list[i] = '0;
        list_known[i] = 1'b0;
        mapping[i]    = '0;
        map_known[i]  = 1'b0;
      end
      foreach (rows[s, h, l, p, t]) begin
        rows[s][h][l][p][t]      = '0;
        row_known[s][h][l][p][t] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        last_word_cycle[lane]   = 0;
        last_count_cycle[lane]  = 0;
        lane_change_cycle[lane] = 0;
        step_frame_last[lane] = 0;
        for (int e = 0; e < ENTRIES; e++) step_list[lane][e] = '0;
      end
      drains      = 0;
      phase       = STEP_IDLE;
      raise_cycle = 0;
      base_new    = '0;
      base_old    = '0;
      base_either = 1'b0;
      base_budget = 0;
      clear_step();
      core_reset();
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function void clear_step();
      step_run      = 1'b0;
      taking_part   = '0;
      step_cleared  = '0;
      step_finished = '0;
      step_joining  = '0;
      end_known     = '0;
      end_stopped   = '0;
      step_index    = 0;
      step_half     = 1'b0;
      step_seq      = '0;
      for (int lane = 0; lane < LANES; lane++) sent[lane].delete();
    endfunction

    // Core reset: control registers to their reset values, every lane owing words, SRAM contents kept
    function void core_reset();
      scratch      = '0;
      run          = 1'b0;
      timeout      = '0;
      trace_base   = '0;
      map_hi       = '0;
      map_hi_known = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        lane_en[s]     = '0;
        owed[s]        = '1;
        for (int l = 0; l < SLICE_LANES; l++) lane_change_cycle[SLICE_LANES * s + l] = now;
        frame_last[s]  = 8'd63;
        crc_err[s]     = '0;
        overrun[s]     = '0;
        failed[s]      = '0;
        discard[s]     = '0;
        expected[s].delete();
        alternative[s].delete();
        alt_active[s]  = 1'b0;
        remapped[s]    = 1'b0;
        alt_outcome[s] = "";
        had_beats[s]   = 1'b0;
        slice_last_beat[s] = -100000;
        main_viable[s] = 1'b1;
        alt_viable[s]  = 1'b0;
        popped[s]      = 0;
        older[s]       = 0;
      end
      drain_steps     = '0;
      stored          = 0;
      fill_half       = 1'b0;
      half_seq        = '0;
      errlog.delete();
      flush_wait      = 1'b0;
      flush_uncertain = 1'b0;
      swap_cycle      = -100000;
      swap_exact      = 1'b1;
      last_beat_cycle = -100000;
      base_new        = '0;
      base_either     = 1'b0;
      // A step caught by the reset is lost; if step_stop is still high it is answered as with RUN at 0
      if (phase != STEP_IDLE) begin
        for (int lane = 0; lane < LANES; lane++)
          if (taking_part[lane]) forget_step_rows(lane);
        clear_step();
      end
    endfunction

    // A table write that a core reset caught may or may not be done
    function void forget_packet(logic [31:0] head);
      logic [15:0] addr;
      if (head[31:30] != OP_WRITE) return;
      for (int i = 0; i <= int'(head[23:16]); i++) begin
        addr = head[15:0] + 16'(i);
        if (addr[15:8] == 8'h11) list_known[addr[7:0]] = 1'b0;
        if (addr[15:8] == 8'h12) map_known[addr[7:0]] = 1'b0;
      end
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++) total += expected[s].size();
      return total;
    endfunction

    function bit step_busy();
      return (phase == STEP_RAISED) && step_run;
    endfunction

    function bit swap_possible();
      return flush_uncertain || (step_busy() && stored == STEPS - 1);
    endfunction

    function logic [31:0] ctrl_value();
      return {30'h0, 1'b0, run};
    endfunction

    function word_t status();
      word_t r;
      r.value        = '0;
      r.care         = '1;
      r.value[5:0]   = 6'(stored);
      r.value[8]     = fill_half;
      r.value[22:16] = half_seq;
      r.value[31:27] = 5'((errlog.size() > LOG_DEPTH) ? LOG_DEPTH : errlog.size());
      if (step_busy()) begin
        r.care[5:0]   = '0;
        r.care[31:27] = '0;
      end
      if (swap_possible()) begin
        r.care[5:0]   = '0;
        r.care[8]     = 1'b0;
        r.care[22:16] = '0;
        r.care[24]    = 1'b0;
      end
      if (flush_uncertain) r.care[25] = 1'b0;
      if (outstanding() > 0) r.value[24] = 1'b1;
      else if (now - last_beat_cycle < 16) r.care[24] = 1'b0;
      else if (!(swap_exact && drain_had_beats() && last_beat_cycle > swap_cycle) && now - swap_cycle < DRAIN_OVER_AFTER)
        r.care[24] = 1'b0;
      case (phase)
        STEP_IDLE:    r.value[26] = 1'b0;
        STEP_RAISED:  if (step_run && now - raise_cycle > 24) r.value[26] = 1'b1; else r.care[26] = 1'b0;
        STEP_DONE:    if (step_run) r.value[26] = 1'b1; else r.care[26] = 1'b0;
        STEP_LOWERED: r.care[26] = 1'b0;
      endcase
      return r;
    endfunction

    function bit drain_had_beats();
      for (int s = 0; s < SLICES; s++) if (had_beats[s]) return 1'b1;
      return 1'b0;
    endfunction

    // A slice drains from the swap until its last record pair has gone to the pack, before its last beat leaves
    function word_t drain_status(int slice);
      word_t r;
      r.value = '0;
      r.care  = '1;
      if (swap_possible()) r.care[0] = 1'b0;
      else if (swap_exact && now - swap_cycle >= DRAIN_SURE_FROM && now - swap_cycle <= DRAIN_SURE_UNTIL) r.value[0] = 1'b1;
      else if (expected[slice].size() > 0 || now - slice_last_beat[slice] < 16) r.care[0] = 1'b0;
      else if (!(swap_exact && had_beats[slice] && slice_last_beat[slice] > swap_cycle) && now - swap_cycle < DRAIN_OVER_AFTER)
        r.care[0] = 1'b0;
      return r;
    endfunction

    function word_t lane_done(int slice);
      word_t    r;
      int       lane;
      capture_t result;
      r.value = 32'h0000_00ff;
      r.care  = '1;
      if (!step_busy()) return r;
      for (int l = 0; l < SLICE_LANES; l++) begin
        lane = SLICE_LANES * slice + l;
        if (!taking_part[lane] || step_cleared[lane]) continue;
        result = capture(step_list[lane], step_frame_last[lane], sent[lane]);
        if (result.received < result.expected && (timeout == 0 || now - raise_cycle + 64 < longint'(timeout)))
          r.value[l] = 1'b0;
        else if (result.received < result.expected || result.expected == 0 || now - last_word_cycle[lane] < 16)
          r.care[l] = 1'b0;
      end
      return r;
    endfunction

    // Bits of the lanes in a step that can still change
    function logic [7:0] busy_lanes(int slice);
      logic [7:0] busy;
      busy = '0;
      if (phase == STEP_IDLE || !step_run) return busy;
      for (int l = 0; l < SLICE_LANES; l++)
        busy[l] = taking_part[SLICE_LANES * slice + l] && (phase == STEP_RAISED);
      return busy;
    endfunction

    // Register bus
    function void pack_access(logic [11:0] offset, bit write, logic [31:0] data, inout word_t read);
      int index;
      index = int'(offset[7:0]);
      case (offset)
        12'h000: begin
          if (write) begin
            run = data[0];
            if (data[1]) request_flush();
          end
          read.value = ctrl_value();
          if (flush_uncertain) read.care[1] = 1'b0;
        end
        12'h001: begin
          if (write) timeout = data[23:0];
          read.value = {8'h0, timeout};
        end
        12'h002: read = status();
        12'h003: begin
          if (!write) begin
            if (errlog.size() > 0) read.value = errlog.pop_front();
            else if (step_busy()) problem("ERRLOG read while the log is empty and a step may add an entry");
          end
        end
        12'h004: begin
          read.value = {26'h0, drain_steps};
          if (swap_possible()) read.care = '0;
        end
        12'h005: begin
          if (write) begin
            if (outstanding() > 0) begin
              if (!base_either) base_old = trace_base;
              base_either = 1'b1;
              base_budget = -1;
            end else begin
              base_either = 1'b0;
            end
            trace_base = data[11:0];
            base_new   = data[11:0];
          end
          read.value = {20'h0, trace_base};
        end
        12'h006: begin
          if (write) begin
            map_hi       = data;
            map_hi_known = 1'b1;
          end
          read.value = map_hi;
          read.care  = map_hi_known ? '1 : '0;
        end
        default: begin
          if (offset[11:8] == 4'h1) begin
            if (write) begin
              frame_list[index] = data;
              list_known[index] = 1'b1;
            end
            read.value = frame_list[index];
            read.care  = list_known[index] ? '1 : '0;
          end else if (offset[11:8] == 4'h2) begin
            if (write) begin
              mapping[index]   = {map_hi, data};
              map_known[index] = map_hi_known;
              remapped[index / (ENTRIES * SLICE_LANES)] = 1'b1;
            end else begin
              map_hi       = mapping[index][63:32];
              map_hi_known = map_known[index];
            end
            read.value = mapping[index][31:0];
            read.care  = map_known[index] ? '1 : '0;
          end
        end
      endcase
    endfunction

    function void slice_access(int slice, logic [7:0] offset, bit write, logic [31:0] data, inout word_t read);
      logic [7:0] busy;
      busy = busy_lanes(slice);
      case (offset)
        OFFSET_LANE_EN: begin
          if (write) begin
            for (int l = 0; l < SLICE_LANES; l++) if (!data[l]) clear_lane(SLICE_LANES * slice + l);
            set_lanes(slice, data[7:0]);
          end
          read.value = {24'h0, lane_en[slice]};
          if (timeout != 0) read.care[7:0] = ~busy;
        end
        OFFSET_FRAME_LAST: begin
          if (write) begin
            if (phase != STEP_IDLE) problem("FRAME_LAST written during a step");
            frame_last[slice] = data[7:0];
          end
          read.value = {24'h0, frame_last[slice]};
        end
        OFFSET_LANE_DONE: read = lane_done(slice);
        OFFSET_CRC_ERR: begin
          if (write) crc_err[slice] = crc_err[slice] & ~data[7:0];
          read.value     = {24'h0, crc_err[slice]};
          read.care[7:0] = ~busy;
        end
        OFFSET_OVERRUN: begin
          if (write) overrun[slice] = overrun[slice] & ~data[7:0];
          read.value     = {24'h0, overrun[slice]};
          read.care[7:0] = ~busy;
        end
        OFFSET_FAILED: begin
          if (write) failed[slice] = failed[slice] & ~data[7:0];
          read.value     = {24'h0, failed[slice]};
          read.care[7:0] = ~busy;
        end
        OFFSET_DRAIN: read = drain_status(slice);
        OFFSET_DISCARD: begin
          if (write) discard[slice] = discard[slice] & ~data[7:0];
          read.value = {24'h0, discard[slice]};
        end
        OFFSET_LANE_EN_SET: if (write) set_lanes(slice, data[7:0]);
        OFFSET_LANE_EN_CLR: if (write) for (int l = 0; l < SLICE_LANES; l++) if (data[l]) clear_lane(SLICE_LANES * slice + l);
        default: ;
      endcase
    endfunction

    // Setting LANE_EN takes a lane that owes no words to idle at once
    function void set_lanes(int slice, logic [7:0] bits);
      for (int l = 0; l < SLICE_LANES; l++)
        if (bits[l] && !lane_en[slice][l] && !owed[slice][l]) lane_change_cycle[SLICE_LANES * slice + l] = now;
      lane_en[slice] = lane_en[slice] | bits;
    endfunction

    // Clearing LANE_EN disables the lane at once. In a step with RUN at 1 it then owes words, either from its own
    // part in the step or from the cap_open, cap_start or cap_end that it sees disabled.
    function void clear_lane(int lane);
      int slice;
      int local_lane;
      slice      = lane / SLICE_LANES;
      local_lane = lane % SLICE_LANES;
      lane_en[slice][local_lane] = 1'b0;
      lane_change_cycle[lane]    = now;
      if (phase != STEP_IDLE && step_run) owed[slice][local_lane] = 1'b1;
      if (phase == STEP_RAISED && taking_part[lane] && !step_cleared[lane]) begin
        step_cleared[lane] = 1'b1;
        forget_step_rows(lane);
      end
    endfunction

    // One access; returns 1 when the address is unmapped
    function bit access(logic [15:0] addr, bit write, logic [31:0] data, output word_t read);
      read.value = '0;
      read.care  = '1;
      if (addr[15:8] == 8'h00) begin
        if (addr[7:0] == 8'h00) read.value = ID_VALUE;
        if (addr[7:0] == 8'h01) begin
          if (write) scratch = data;
          read.value = scratch;
        end
        return 1'b0;
      end
      if (addr[15:12] == 4'h1) begin
        pack_access(addr[11:0], write, data, read);
        return 1'b0;
      end
      if (addr[15:10] == 6'b0010_00) begin
        slice_access(int'(addr[9:8]), addr[7:0], write, data, read);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A read without side effects, for a second look at a register when its response arrives
    function bit peekable(logic [15:0] addr);
      return addr != ADDR_ERRLOG && addr[15:8] != 8'h12;
    endfunction

    function word_t peek(logic [15:0] addr);
      word_t read;
      if (!peekable(addr) || access(addr, 1'b0, 32'h0, read)) begin
        read.value = '0;
        read.care  = '1;
      end
      return read;
    endfunction

    // A whole packet and its response
    function void packet(logic [31:0] head, logic [31:0] data [$], output word_t response [$]);
      logic [1:0]  op;
      logic [15:0] addr;
      int          words;
      bit          unmapped;
      word_t       read;
      word_t       reads [$];
      word_t       first;
      op         = head[31:30];
      words      = int'(head[23:16]) + 1;
      unmapped   = 1'b0;
      first.care = '1;
      response.delete();
      if (op != OP_WRITE && op != OP_READ) begin
        first.value = {head[31:16], 16'h0002};
        response.push_back(first);
        return;
      end
      for (int i = 0; i < words; i++) begin
        addr = head[15:0] + 16'(i);
        if (access(addr, op == OP_WRITE, (op == OP_WRITE) ? data[i] : 32'h0, read)) begin
          unmapped   = 1'b1;
          read.value = '0;
          read.care  = '1;
        end
        if (op == OP_READ) reads.push_back(read);
      end
      first.value = {head[31:16], 15'h0, unmapped};
      response.push_back(first);
      foreach (reads[i]) response.push_back(reads[i]);
      for (int s = 0; s < SLICES; s++) begin
        if (remapped[s]) mapping_changed(s);
        remapped[s] = 1'b0;
      end
    endfunction

    // The response of a packet has arrived
    function void packet_done();
      if (base_either && base_budget < 0) base_budget = 2;
    endfunction

    // Lanes and steps
    function bit lane_enabled(int lane);
      return lane_en[lane / SLICE_LANES][lane % SLICE_LANES];
    endfunction

    function bit lane_owes(int lane);
      return owed[lane / SLICE_LANES][lane % SLICE_LANES];
    endfunction

    // An idle lane holds lane_ready low until the next step; a disabled one, and an enabled one that owes words,
    // discards with lane_ready high
    function bit lane_idle(int lane);
      return lane_enabled(lane) && !lane_owes(lane);
    endfunction

    // An enabled lane that owes words joins the next step with RUN at 1 at its cap_open
    function bit joins_next(int lane);
      return run && lane_enabled(lane) && lane_owes(lane);
    endfunction

    function bit joins_now(int lane);
      return step_joining[lane];
    endfunction

    function bit takes_part(int lane);
      return taking_part[lane] && !step_cleared[lane];
    endfunction

    // Frames that the lane expects in the step just begun
    function int lane_frames(int lane);
      return list_frames(step_list[lane]);
    endfunction

    function int lane_frame_last(int lane);
      return step_frame_last[lane];
    endfunction

    // Whether the next word of a lane is one that its step counts, so that lane_ready drops for three cycles after it
    function bit counts_next_word(int lane);
      return phase == STEP_RAISED && takes_part(lane) && sent[lane].size() < lane_frames(lane) * (step_frame_last[lane] + 1);
    endfunction

    // A disabled lane, and a finished one until step_stop falls, holds lane_ready high and takes every word at once
    function bit discards_now(int lane);
      int expected;
      if (phase == STEP_LOWERED) return 1'b0;
      if (!takes_part(lane)) return !lane_idle(lane) && now - lane_change_cycle[lane] > 32;
      if (phase == STEP_IDLE) return 1'b0;
      expected = lane_frames(lane) * (step_frame_last[lane] + 1);
      return expected > 0 && sent[lane].size() >= expected && now - last_count_cycle[lane] > 16;
    endfunction

    // The emulator raises step_stop
    function void step_begin();
      if (phase != STEP_IDLE) problem("step_stop raised before the previous handshake ended");
      clear_step();
      phase       = STEP_RAISED;
      raise_cycle = now;
      step_run    = run;
      step_index  = stored;
      step_half   = fill_half;
      step_seq    = half_seq;
      for (int lane = 0; lane < LANES; lane++) begin
        taking_part[lane]     = run && lane_enabled(lane);
        step_joining[lane]    = run && lane_enabled(lane) && lane_owes(lane);
        if (run) owed[lane / SLICE_LANES][lane % SLICE_LANES] = !lane_enabled(lane);
        step_frame_last[lane] = int'(frame_last[lane / SLICE_LANES]);
        for (int e = 0; e < ENTRIES; e++) begin
          step_list[lane][e] = frame_list[ENTRIES * lane + e];
          if (taking_part[lane] && !list_known[ENTRIES * lane + e])
            problem($sformatf("frame list entry %0d is unknown at the start of a step", ENTRIES * lane + e));
        end
      end
    endfunction

    // The testbench saw a lane take a word
    function void lane_word(int lane, logic [31:0] word);
      int slice;
      int local_lane;
      slice      = lane / SLICE_LANES;
      local_lane = lane % SLICE_LANES;
      last_word_cycle[lane] = now;
      if (takes_part(lane)) begin
        if (counts_next_word(lane)) last_count_cycle[lane] = now;
        if (phase == STEP_RAISED) sent[lane].push_back(word);
        else if (step_finished[lane]) overrun[slice][local_lane] = 1'b1;
        else discard[slice][local_lane] = 1'b1;
      end else if (lane_idle(lane) && (phase == STEP_IDLE || !step_run)) begin
        problem($sformatf("lane %0d took word %08h while idle", lane, word));
      end else begin
        discard[slice][local_lane] = 1'b1;
      end
    endfunction

    function void forget_step_rows(int lane);
      for (int p = 0; p < PAIRS; p++)
        row_known[lane / SLICE_LANES][step_half][lane % SLICE_LANES][p][step_index] = 1'b0;
    endfunction

    // The emulator sees step_done rise: the walker has completed the step
    function void step_complete();
      capture_t    result;
      int          slice;
      int          local_lane;
      logic [31:0] crc_lanes;
      logic [31:0] stopped_lanes;
      if (phase != STEP_RAISED) problem("step_done rose outside a step");
      phase         = STEP_DONE;
      crc_lanes     = '0;
      stopped_lanes = '0;
      if (!step_run) return;
      for (int lane = 0; lane < LANES; lane++) begin
        slice      = lane / SLICE_LANES;
        local_lane = lane % SLICE_LANES;
        if (end_known[lane] && end_stopped[lane]) begin
          if (!taking_part[lane]) problem($sformatf("lane %0d reads FAILED after a step that it took no part in", lane));
          stop_lane(lane);
          stopped_lanes[lane] = 1'b1;
          continue;
        end
        if (!takes_part(lane)) continue;
        result = capture(step_list[lane], step_frame_last[lane], sent[lane]);
        if (result.crc_error) begin
          crc_err[slice][local_lane] = 1'b1;
          crc_lanes[lane] = 1'b1;
        end
        if (end_known[lane] && result.received < result.expected)
          problem($sformatf("lane %0d reads FAILED 0 with %0d of its %0d words taken", lane, result.received, result.expected));
        if (result.received >= result.expected || end_known[lane]) begin
          step_finished[lane] = 1'b1;
          if (result.received > result.expected) overrun[slice][local_lane] = 1'b1;
          for (int p = 0; p < PAIRS; p++) begin
            if (2 * p + 1 < result.kept) begin
              rows[slice][step_half][local_lane][p][step_index]      = {result.words[2 * p + 1], result.words[2 * p]};
              row_known[slice][step_half][local_lane][p][step_index] = 1'b1;
            end else if (2 * p < result.kept) begin
              rows[slice][step_half][local_lane][p][step_index]      = {32'h0, result.words[2 * p]};
              row_known[slice][step_half][local_lane][p][step_index] = 1'b1;
            end
          end
        end else begin
          if (timeout == 0) problem($sformatf("step completed with lane %0d short and no timeout", lane));
          stop_lane(lane);
          stopped_lanes[lane] = 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        if (crc_lanes[lane]) errlog.push_back(log_entry(KIND_CRC, step_seq, step_index, lane));
      for (int lane = 0; lane < LANES; lane++)
        if (stopped_lanes[lane]) errlog.push_back(log_entry(KIND_TIMEOUT, step_seq, step_index, lane));
      stored++;
      if (stored == STEPS) swap(STEPS);
    endfunction

    // The timeout stops a lane: FAILED set, LANE_EN cleared, and the lane owes the rest of its words
    function void stop_lane(int lane);
      int slice;
      int local_lane;
      slice      = lane / SLICE_LANES;
      local_lane = lane % SLICE_LANES;
      forget_step_rows(lane);
      failed[slice][local_lane]  = 1'b1;
      lane_en[slice][local_lane] = 1'b0;
      owed[slice][local_lane]    = 1'b1;
    endfunction

    // Entries that the testbench read while the walker waited on a full log
    function void log_taken(int count);
      for (int i = 0; i < count; i++) begin
        if (errlog.size() == 0) begin
          problem("more log entries read than the step wrote");
          return;
        end
        void'(errlog.pop_front());
      end
    endfunction

    // The test has read FAILED for a lane whose end the model can't tell, because it finished or was cleared
    // within the few cycles around the expiry
    function void lane_end(int lane, bit stopped);
      end_known[lane]   = 1'b1;
      end_stopped[lane] = stopped;
    endfunction

    // The emulator lowers step_stop
    function void step_release();
      if (phase != STEP_DONE) problem("step_stop lowered before step_done rose");
      phase = STEP_LOWERED;
    endfunction

    // The emulator sees step_done fall; cap_end has been sent
    function void cap_end();
      if (phase != STEP_LOWERED) problem("step_done fell outside the end of a handshake");
      phase = STEP_IDLE;
      for (int s = 0; s < SLICES; s++) owed[s] = owed[s] | ~lane_en[s];
      clear_step();
      if (flush_wait) begin
        flush_wait = 1'b0;
        flush_swap();
      end
    endfunction

    function void request_flush();
      flush_uncertain = 1'b1;
      if (phase != STEP_IDLE) flush_wait = 1'b1;
      else flush_swap();
    endfunction

    // The walker swaps at once only when the earlier drain is surely over
    function void flush_swap();
      bit immediate;
      immediate = outstanding() == 0 && now - swap_cycle > DRAIN_OVER_AFTER;
      if (stored == 0) return;
      swap(stored);
      swap_exact = immediate;
    endfunction

    // STATUS has shown that no flush is pending
    function void flush_settled();
      if (flush_wait) problem("flush settled while the model still waits for the end of a step");
      flush_uncertain = 1'b0;
      if (!swap_exact) swap_cycle = now;
    endfunction

    function void swap(int steps);
      drain(fill_half, steps, half_seq);
      drain_steps = 6'(steps);
      fill_half   = ~fill_half;
      half_seq    = half_seq + 7'd1;
      stored      = 0;
      swap_cycle  = now;
      swap_exact  = 1'b1;
      drains++;
    endfunction

    // The record of one bit over the steps of a half; samples of steps not stored are 0
    function void sample_record(int s, bit half, int l, int p, int bit_index, int steps,
                                output logic [31:0] record, output logic [31:0] record_care);
      for (int t = 0; t < STEPS; t++) begin
        if (t >= steps) begin
          record[t]      = 1'b0;
          record_care[t] = 1'b1;
        end else begin
          record[t]      = rows[s][half][l][p][t][bit_index];
          record_care[t] = row_known[s][half][l][p][t];
        end
      end
    endfunction

    // Drain, compaction and beat assembly of one slice's half
    function void slice_beats(int s, bit half, int steps, logic [6:0] seq, output beat_t beats [$]);
      beat_t       beat;
      bit          open;
      logic [8:0]  window;
      logic [63:0] even;
      logic [63:0] odd;
      logic [31:0] mask;
      logic [31:0] record;
      logic [31:0] record_care;
      logic [12:0] id;
      int          lane;
      int          rank;
      int          slot;
      beats.delete();
      open      = 1'b0;
      window    = '0;
      beat.addr = '0;
      beat.strb = '0;
      beat.data = '0;
      beat.care = '1;
      for (int l = 0; l < SLICE_LANES; l++) begin
        for (int p = 0; p < PAIRS; p++) begin
          lane = SLICE_LANES * s + l;
          even = mapping[ENTRIES * lane + 2 * p];
          odd  = mapping[ENTRIES * lane + 2 * p + 1];
          if (!map_known[ENTRIES * lane + 2 * p] || !map_known[ENTRIES * lane + 2 * p + 1])
            problem($sformatf("mapping entries of lane %0d pair %0d are unknown at a drain", lane, p));
          rank = 0;
          for (int b = 0; b < 32; b++) begin
            for (int w = 0; w < 2; w++) begin
              mask = (w != 0) ? odd[31:0] : even[31:0];
              if (!mask[b]) continue;
              sample_record(s, half, l, p, 32 * w + b, steps, record, record_care);
              id   = even[44:32] + 13'(rank);
              rank = rank + 1;
              if (open && id[12:4] != window) begin
                beat.addr = {seq, window};
                beats.push_back(beat);
                open = 1'b0;
              end
              if (!open) begin
                open      = 1'b1;
                window    = id[12:4];
                beat.strb = '0;
                beat.data = '0;
                beat.care = '1;
              end
              slot                       = int'(id[3:0]);
              beat.strb[slot]            = 1'b1;
              beat.data[32 * slot +: 32] = record;
              beat.care[32 * slot +: 32] = record_care;
            end
          end
        end
      end
      if (open) begin
        beat.addr = {seq, window};
        beats.push_back(beat);
      end
    endfunction

    function void drain(bit half, int steps, logic [6:0] seq);
      beat_t beats [$];
      drain_half  = half;
      drain_count = steps;
      drain_seq   = seq;
      for (int s = 0; s < SLICES; s++) begin
        slice_beats(s, half, steps, seq, beats);
        had_beats[s]  = beats.size() > 0;
        older[s]      = expected[s].size();
        popped[s]     = 0;
        alt_active[s] = 1'b0;
        alternative[s].delete();
        foreach (beats[i]) expected[s].push_back(beats[i]);
      end
    endfunction

    // A mapping packet during a drain: the slice may show either table for the blocks not yet prefetched
    function void mapping_changed(int slice);
      beat_t beats [$];
      if (expected[slice].size() == 0) return;
      if (older[slice] > popped[slice]) begin
        problem("mapping written while two drains of a slice are queued");
        return;
      end
      slice_beats(slice, drain_half, drain_count, drain_seq, beats);
      for (int i = 0; i < popped[slice] - older[slice]; i++) void'(beats.pop_front());
      if (beats.size() != expected[slice].size()) begin
        problem("mapping change alters the number of beats of the drain in progress");
        return;
      end
      alternative[slice] = beats;
      alt_active[slice]  = 1'b1;
      main_viable[slice] = 1'b1;
      alt_viable[slice]  = 1'b1;
    endfunction

    static function bit beat_equal(beat_t want, logic [15:0] strb, logic [511:0] data);
      return want.strb === strb && ((want.data ^ data) & want.care) === '0;
    endfunction

    // One beat on trace; returns a description of any mismatch
    function string trace_beat(logic [27:0] addr, logic [15:0] strb, logic [511:0] data);
      int    slice;
      bit    main_ok;
      bit    alt_ok;
      beat_t want;
      string text;
      last_beat_cycle = now;
      text            = "";
      if (base_either) begin
        if (addr[27:16] === base_new) begin
          base_either = 1'b0;
        end else if (addr[27:16] === base_old && base_budget != 0) begin
          if (base_budget > 0) base_budget--;
        end else begin
          text = $sformatf("TRACE_BASE bits %03h, expected %03h or, just after the write, %03h; ", addr[27:16], base_new, base_old);
        end
      end else if (addr[27:16] !== trace_base) begin
        text = $sformatf("TRACE_BASE bits %03h, expected %03h; ", addr[27:16], trace_base);
      end
      slice = -1;
      for (int s = 0; s < SLICES && slice < 0; s++) begin
        if (expected[s].size() > 0 && expected[s][0].addr === addr[15:0]) slice = s;
        if (alt_active[s] && alternative[s].size() > 0 && alternative[s][0].addr === addr[15:0]) slice = s;
      end
      if (slice < 0) begin
        text = {text, $sformatf("no slice expects a beat at %04h next; next expected:", addr[15:0])};
        for (int s = 0; s < SLICES; s++)
          text = {text, (expected[s].size() > 0) ? $sformatf(" %04h", expected[s][0].addr) : " none"};
        return text;
      end
      want    = expected[slice][0];
      main_ok = main_viable[slice] && want.addr === addr[15:0] && beat_equal(want, strb, data);
      alt_ok  = 1'b0;
      if (alt_active[slice]) begin
        alt_ok = alt_viable[slice] && alternative[slice][0].addr === addr[15:0] && beat_equal(alternative[slice][0], strb, data);
        if (!main_ok && alt_ok) want = alternative[slice][0];
        main_viable[slice] = main_viable[slice] && main_ok;
        alt_viable[slice]  = alt_viable[slice] && alt_ok;
        void'(alternative[slice].pop_front());
        if (alternative[slice].size() == 0) begin
          alt_outcome[slice] = main_viable[slice] ? (alt_viable[slice] ? "either table" : "the old table")
                                                  : "the new table";
          alt_active[slice]  = 1'b0;
          main_viable[slice] = 1'b1;
        end
      end
      void'(expected[slice].pop_front());
      popped[slice]++;
      slice_last_beat[slice] = now;
      if (main_ok || alt_ok) return text;
      text = {text, $sformatf("slice %0d beat at %04h", slice, addr[15:0])};
      if (want.strb !== strb) text = {text, $sformatf(" strobe %04h, expected %04h", strb, want.strb)};
      for (int k = 0; k < 16; k++)
        if (((want.data[32 * k +: 32] ^ data[32 * k +: 32]) & want.care[32 * k +: 32]) !== 32'h0)
          text = {text, $sformatf(" slot %0d %08h, expected %08h (care %08h)", k, data[32 * k +: 32],
                                  want.data[32 * k +: 32], want.care[32 * k +: 32])};
      return text;
    endfunction

  endclass

endpackage
