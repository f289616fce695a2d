// Lislethread-RBS testbench package
package rbs_tb_pkg;
  import rbs_model_pkg::*;

  rbs_model    model;
  longint      cycle;
  int          errors;
  int          error_limit = 10;
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 0.938;
  real         step_period = 4.0;

  typedef logic [31:0] list_table_t [TABLE_SIZE];
  typedef logic [63:0] map_table_t  [TABLE_SIZE];

  // Reporting
  function automatic void fail(string port, string text);
    if (errors >= error_limit) return;
    errors++;
    $display("ERROR cycle %0d %s: %s", cycle, port, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Report what the model found inconsistent
  function automatic void model_problems(string port);
    while (model.problems.size() > 0) fail(port, model.problems.pop_front());
  endfunction

  // Stimulus from one seeded generator, so that every simulator sees the same numbers. The generator and the
  // table builders are static methods because the simulator copies package functions into every caller.
  class stimulus;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed_with(int unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) << 17) ^ longint'(value);
      if (state == 0) state = 1;
      repeat (4) void'(word());
    endfunction

    static function logic [31:0] word();
      longint unsigned product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    static function int unsigned pick(int unsigned low, int unsigned high);
      return low + word() % (high - low + 1);
    endfunction

    static function bit chance(int percent);
      if (percent >= 100) return 1'b1;
      if (percent <= 0) return 1'b0;
      return pick(0, 99) < percent;
    endfunction

    static function logic [511:0] beat();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = word();
      return value;
    endfunction

    // Readback of one lane for one step, CRC last in every frame
    static function void readback(int frames, int frame_last, output logic [31:0] words [$]);
      logic [31:0] frame [$];
      words.delete();
      for (int f = 0; f < frames; f++) begin
        frame.delete();
        for (int w = 0; w < frame_last; w++) frame.push_back(word());
        frame.push_back(crc32(frame));
        foreach (frame[i]) words.push_back(frame[i]);
      end
    endfunction

    // Eight entries in order over up to the given number of frames
    static function void list_spread(inout list_table_t lists, input int lane, input int frame_last, input int max_frames);
      int positions [$];
      int frames;
      int words;
      int pos;
      int j;
      int swap;
      frames = pick(1, max_frames);
      words  = frames * (frame_last + 1);
      while (words < ENTRIES) begin
        frames++;
        words = frames * (frame_last + 1);
      end
      for (int i = 0; i < words; i++) positions.push_back(i);
      for (int i = words - 1; i > 0; i--) begin
        j            = pick(0, i);
        swap         = positions[i];
        positions[i] = positions[j];
        positions[j] = swap;
      end
      while (positions.size() > ENTRIES) void'(positions.pop_back());
      positions.sort();
      for (int e = 0; e < ENTRIES; e++) begin
        pos = positions[e];
        lists[ENTRIES * lane + e] = list_entry(1'b1, pos / (frame_last + 1), pos % (frame_last + 1));
      end
    endfunction

    // A list of the given length, the rest not valid
    static function void list_short(inout list_table_t lists, input int lane, input int frame_last, input int length);
      list_spread(lists, lane, frame_last, 2);
      for (int e = length; e < ENTRIES; e++) lists[ENTRIES * lane + e] = list_entry(1'b0, 0, 0);
    endfunction

    // Contiguous bases from the first, every bit probed
    static function void map_full(inout map_table_t maps, input int slice, input int first_base);
      int lane;
      for (int l = 0; l < SLICE_LANES; l++) begin
        for (int p = 0; p < PAIRS; p++) begin
          lane = SLICE_LANES * slice + l;
          maps[ENTRIES * lane + 2 * p]     = map_entry(first_base + 64 * (PAIRS * l + p), '1);
          maps[ENTRIES * lane + 2 * p + 1] = map_entry(first_base + 64 * (PAIRS * l + p), '1);
        end
      end
    endfunction

    // No record kept
    static function void map_none(inout map_table_t maps, input int slice);
      for (int i = 0; i < SLICE_LANES * ENTRIES; i++) maps[SLICE_LANES * ENTRIES * slice + i] = map_entry(2048 * slice, '0);
    endfunction

    static function logic [31:0] mask();
      case (pick(0, 5))
        0: return '0;
        1: return '1;
        2: return 32'h1 << pick(0, 31);
        3: return word() & word();
        default: return word();
      endcase
    endfunction

    // Random masks, with bases contiguous by the kept count or scattered within the slice's 2,048 IDs
    static function void map_random(inout map_table_t maps, input int slice, input bit contiguous);
      int          base;
      int          lane;
      logic [31:0] even;
      logic [31:0] odd;
      base = 2048 * slice + pick(0, 15);
      for (int l = 0; l < SLICE_LANES; l++) begin
        for (int p = 0; p < PAIRS; p++) begin
          lane = SLICE_LANES * slice + l;
          even = mask();
          odd  = mask();
          if (!contiguous) base = 2048 * slice + pick(0, 2047 - 64);
          maps[ENTRIES * lane + 2 * p]     = map_entry(base, even);
          maps[ENTRIES * lane + 2 * p + 1] = {19'(word()), 13'(word()), odd};
          base = base + $countones(even) + $countones(odd);
          if (base > 2048 * slice + 2047 - 64) base = 2048 * slice;
        end
      end
    endfunction
  endclass

  function automatic logic [31:0] random_word();
    return stimulus::word();
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return stimulus::pick(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus::chance(percent);
  endfunction

endpackage
